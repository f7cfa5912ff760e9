# Scan stitching by placement

source flow/scripts/common.tcl
load_stage place 0

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set report_dir $flow_dir/reports
file mkdir $report_dir

proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Serpentine over horizontal bands, top band first. The band height comes from the spread
# of the units, so a chain of N flops in a W x H box walks about N * band / 3 plus
# H / band sweeps of W.
proc snake {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set top [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1.0, $top - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    set row [expr {int(($top - [lindex $unit 1]) / $band)}]
    set x [lindex $unit 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# scan flops
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  dict set flops [$inst getName] $inst
}
set flop_count [dict size $flops]
puts "stitch: $flop_count scan flops"

# APB domain
# In test mode the APB flops shift on clk through the test clock mux. We keep them together
# near the head of chain 0, so the chain enters and leaves the domain once each.
set apb_sync [$block findInst {u_clock_reset.u_apb_sync.stage1$_DFF_P_}]
if {$apb_sync eq "NULL"} {
  error "stitch: no APB reset synchronizer"
}
set apb_clock [[$apb_sync findITerm CLK] getNet]
set apb_flops {}
dict for {name inst} $flops {
  if {[[$inst findITerm CLK] getNet] eq $apb_clock} {
    lappend apb_flops $name
  }
}
puts "stitch: [llength $apb_flops] flops on [$apb_clock getName]"

# synchronizer pairs
# A first stage is always followed by its own second stage, so its output reaches nothing
# else and no chain ends on it.
set second_stage [dict create]
dict for {name inst} $flops {
  if {![string match {*sync.stage1*} $name]} continue
  set partner [string map {sync.stage1 sync.q} $name]
  if {![dict exists $flops $partner]} {
    error "stitch: no second stage for $name"
  }
  dict set second_stage $name $partner
}
puts "stitch: [dict size $second_stage] synchronizers kept in pairs"
set followers [dict values $second_stage]

# units
set apb_units {}
set core_units {}
dict for {name inst} $flops {
  if {$name in $followers} continue
  set members [list $name]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  set unit [concat [centre $inst] [list $members]]
  if {$name in $apb_flops} {
    lappend apb_units $unit
  } else {
    lappend core_units $unit
  }
}

# Flops behind one clock gate share a subtree and arrive within a few ps of each other,
# while two gates can differ by 150 ps. Shifting from one gate's flops into another's is
# a hold risk, so a chain visits each gate's flops in one run and changes gate as seldom
# as it can.
proc by_gate {units flops} {
  set groups [dict create]
  foreach unit $units {
    set inst [dict get $flops [lindex $unit 2 0]]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $unit
  }
  set centres {}
  dict for {clock members} $groups {
    set xs [lmap unit $members {lindex $unit 0}]
    set ys [lmap unit $members {lindex $unit 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $clock]
  }
  set ordered {}
  foreach centre [snake $centres] {
    lappend ordered {*}[snake [dict get $groups [lindex $centre 2]]]
  }
  return $ordered
}

# chains
# The APB group goes into chain 0, then the core flops from west to east, cut into equal
# counts. Each chain is then one vertical slice, walked gate by gate.
set sequence [concat $apb_units [lsort -real -index 0 $core_units]]
set chains {}
set current {}
set filled 0
set chain 0
foreach unit $sequence {
  lappend current $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= round(double($flop_count) * ($chain + 1) / $chain_count) && $chain < $chain_count - 1} {
    lappend chains $current
    set current {}
    incr chain
  }
}
lappend chains $current

set orders {}
foreach units $chains {
  set head {}
  set body {}
  foreach unit $units {
    if {[lindex $unit 2 0] in $apb_flops} {
      lappend head $unit
    } else {
      lappend body $unit
    }
  }
  # A core flop takes the chain from scan_in. The port's input delay counts from the core
  # clock's mean arrival, which a max-delay bound into the APB domain does not forgive.
  set body [by_gate $body $flops]
  if {[llength $head]} {
    set body [linsert [lrange $body 1 end] 0 [lindex $body 0] {*}[snake $head]]
  }
  set order {}
  foreach unit $body {
    lappend order {*}[lindex $unit 2]
  }
  lappend orders $order
}

# chain ends
# Each scan_out must be known right after reset, so every chain ends on the flop with a
# synchronous reset nearest to its planned end. A reset that waits for an enable
# (SDFFCE) does not count, and synchronizer stages stay where their pairs put them.
set ended {}
foreach order $orders {
  set planned_end [centre [dict get $flops [lindex $order end]]]
  set best ""
  foreach name $order {
    if {![regexp {\$_SDFFE?_} $name] || [string match {*sync.*} $name]} continue
    set distance [manhattan $planned_end [centre [dict get $flops $name]]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  if {$best eq ""} {
    error "stitch: no flop with a reset in a chain"
  }
  set index [lsearch -exact $order [lindex $best 1]]
  lappend ended [concat [lreplace $order $index $index] [list [lindex $best 1]]]
  puts [format "stitch: chain ends on %s, %.1f um from its planned end" [lindex $best 1] \
    [lindex $best 0]]
}
set orders $ended

# balance
set lengths {}
foreach order $orders {
  lappend lengths [llength $order]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
  error "stitch: chains hold [tcl::mathop::+ {*}$lengths] of $flop_count flops"
}
if {$longest - $shortest > 0.01 * $longest} {
  error "stitch: chain lengths $lengths differ by more than 1%"
}

proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin])) + [to_dbu 1.0]}]
  set y [expr {max([$core yMin], min([$core yMax] - [to_dbu 1.0], [$box yMin]))}]
  return [list $x $y]
}

proc place_near_port {inst block port} {
  lassign [port_location $block $port] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# wiring
# SDFH has only QN, so every stage inverts the shifted data. Test patterns must allow for
# it, the chains themselves shift correctly.
set chain 0
foreach order $orders {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set in_net [[$block findBTerm $in_port] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in${chain}_input"]
  set buffered [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  place_near_port $buffer $block $in_port
  global_connect

  set previous $buffered
  foreach name $order {
    set inst [dict get $flops $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low, and synthesis left a buffer on the tie net for each port.
  set out_net [[$block findBTerm $out_port] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    [$driver findITerm A] connect $previous
  } else {
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
    }
    set driver [odb::dbInst_create $block $buffer_master "scan_out${chain}_output"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    global_connect
  }
  place_near_port $driver $block $out_port
  incr chain
}

# chain report
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-5s %6s %9s  %-48s %s" chain flops "wire um" first last]
set listing [open $report_dir/scan_chains.txt w]
set chain 0
set total_wire 0.0
foreach order $orders {
  set wire 0.0
  set last ""
  foreach name $order {
    set here [centre [dict get $flops $name]]
    if {$last ne ""} {
      set wire [expr {$wire + [manhattan $last $here]}]
    }
    set last $here
    puts $listing "$chain $name"
  }
  set total_wire [expr {$total_wire + $wire}]
  puts $report [format "%-5d %6d %9.0f  %-48s %s" $chain [llength $order] $wire \
    [lindex $order 0] [lindex $order end]]
  incr chain
}
puts $report [format "longest %d, shortest %d, flop-to-flop wire %.0f um" \
  $longest $shortest $total_wire]
puts $report "Every stage inverts (SDFH has QN only). Chain 0 shifts the APB group second."
close $report
close $listing
puts [exec cat $report_dir/scan_chains.rpt]

# legalize
detailed_placement
check_placement -verbose

save_stage stitch
