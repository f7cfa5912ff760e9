# Clock tree, macro clock taps and timing repair in the functional mode

source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/repair_hold.tcl
source flow/scripts/figures.tcl
source flow/scripts/branch_balance.tcl
load_stage stitch
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# The platform's clock wire is 51 ohm/um, and the tree runs on M4 to M7, mostly M5.
set_wire_rc -clock -layer M5

# root gate
# The plan puts the root gate right under the clk pin, with its enable register beside it.
set root_gate [$block findInst u_clock_reset.u_root_gate.u_cell]
set root_enable [$block findInst {u_clock_reset.root_enable$_DFF_P_}]
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr {([$clock_pin xMin] + [$clock_pin xMax] - [[$root_gate getMaster] getWidth]) / 2}]
set gate_y [expr {[$core yMax] - $row_height}]
puts [format "cts: root gate from (%.2f, %.2f) to (%.2f, %.2f)" \
  [to_um [lindex [$root_gate getLocation] 0]] [to_um [lindex [$root_gate getLocation] 1]] \
  [to_um $gate_x] [to_um $gate_y]]
$root_gate setLocation $gate_x $gate_y
$root_enable setLocation [expr {$gate_x - [[$root_enable getMaster] getWidth]}] \
  [expr {$gate_y - $row_height}]

# clock gates
# The RTL's gates are ICGx1 in RVT. Each one starts a subtree, and at x1 it drives the
# first wire of that subtree slowly, 60 to 90 ps a level. The LVT x4 has the same pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates to ICGx4_ASAP7_75t_L"

# The ICG of the root gate cannot drive the long net to the centre of the tree itself, so
# a strong buffer right beside it takes the net over.
set gate_output [$root_gate findITerm GCLK]
set clock_root [$gate_output getNet]
$gate_output disconnect
set gate_stub [odb::dbNet_create $block [$clock_root getName]_gate]
$gate_output connect $gate_stub
set root_driver [odb::dbInst_create $block \
  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] [$clock_root getName]_driver]
[$root_driver findITerm A] connect $gate_stub
[$root_driver findITerm Y] connect $clock_root
$root_driver setLocation [expr {$gate_x + [[$root_gate getMaster] getWidth]}] $gate_y
$root_driver setPlacementStatus PLACED
global_connect

# scan enable tree
# The functional SDC holds scan_en at 0, and repair_design leaves constant nets alone, so
# we release it while the SE fanout is buffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
$root_gate setPlacementStatus FIRM
$root_driver setPlacementStatus FIRM

# macro clock pins
# The tree builder would give the macros a tree of their own. We take them off their clock
# nets here and hang them on the register tree afterwards, at a tap ahead of the flops.
set macro_clock [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set macro_clock [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# tree
# Levels take BUFx12 at most and leaves BUFx8. With BUFx16f throughout, the tree's buffers
# drew 3.27 of the stream run's 6.06 mW of standard-cell power on R29's netlist, since most
# of them switch whenever the root gate is open. The smaller buffers took 18.5% off the clock
# group at the tree stage, for 34 ps more latency at SS (R30).
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# delay chains
# The tree builder pads short branches with chains of BUFx16f above the gates, which toggle
# whenever the root gate is open (the clock takes 5.1 of the 8.2 mW of cell power in the
# stream run of R12). A link that drives one pin does not need that drive, and a BUFx4 has a
# third of the area and a quarter of the input capacitance. The trims and balances below
# make up the delay. Up to R13 the global route stage made this swap after the balance, which
# left the registers without a gate of their own 100 to 200 ps late, and trimming their
# chains there broke the estimated parasitics (EST-0104, R14).
# Only a link whose load stands within 10 um is swapped, since a BUFx4 on a long wire made
# the top of the tree slower in a first run.
set swapped 0
set small_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lassign [[lindex $loads 0] getAvgXY] found load_x load_y
  if {[to_um [expr {abs($x - $load_x) + abs($y - $load_y)}]] <= 10.0} {
    $inst swapMaster $small_buffer
    incr swapped
  }
}
puts "cts: $swapped delay buffers of the tree to BUFx4"
detailed_placement
estimate_parasitics -placement

# leaf nets
repair_leaves 30.0 24 BUFx12_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# registers without a gate, then gated branches
# A removed link gains less than it measured, since its wire stays, so the ungated groups
# are trimmed again in every pass, and legalized and estimated before the balance.
foreach pass {1 2 3} {
  lassign [branch_table [$root_gate getName]] branches branch_mean
  puts "cts: [trim_ungated_chains {clk clk_root} $branch_mean] delay buffers above ungated registers taken out"
  detailed_placement
  estimate_parasitics -placement
  balance_branches [$root_gate getName] 12.0 $report_dir/clock_branches_$pass.rpt $pass
  detailed_placement
  estimate_parasitics -placement
}

# gates that are shut in this mode
set untimed [untimed_gates [$root_gate getName]]
set untimed_names [lmap gate $untimed {$gate getName}]
foreach gate $untimed {
  set removed [strip_untimed_chain [$gate findITerm CLK] $untimed_names]
  puts "cts: [$gate getName] untimed in func, $removed delay buffers taken out"
}
# The ECO takes out the ones that later stages leave behind.
puts "cts: [remove_dead_clock_cells {clk pclk}] clock buffers that reach no sink taken out"
estimate_parasitics -placement
lassign [move_delay_below_gates [$root_gate getName] 80.0] moved links kept
puts "cts: $links delay buffers of $moved gates moved below them, $kept gates kept theirs for enable slack"
detailed_placement
estimate_parasitics -placement
lassign [branch_table [$root_gate getName]] branches branch_mean
set branches [dict merge $branches [ungated_rows [list clk [$clock_root getName]]]]
write_branch_table $report_dir/clock_branches.rpt $branches $branch_mean

# macro taps
# Each macro goes on a net of its own clock's tree whose driver switches about 60 ps
# before the mean of the registers, close to the macro. The early clock saves hold buffers
# on the bank write data. A clock gate's own output is taken only right beside it, since
# a gate driving a long wire is slow and its slew spreads.
set macro_lead 60.0
set registers [register_arrivals]
set register_mean [mean [lmap time [dict values [dict get $registers clk slow]] {clock_ps $time}]]
set target [expr {$register_mean - $macro_lead}]
puts [format "cts: register mean %.1f ps at slow, macro target %.1f ps" $register_mean $target]

proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# {net {arrival x y}} for every net of the tree below a macro's old clock net
proc tap_candidates {net_name} {
  sta::worst_slack_cmd max
  set candidates {}
  foreach net [tree_nets [[ord::get_db_block] findNet $net_name]] {
    # A delay net in front of a gate belongs to that gate's branch balance.
    if {[string match branch_delay_* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk slow]} continue
    dict set candidates $net [concat [clock_ps [dict get $arrivals clk slow]] \
      [[$driver getInst] getLocation] [[[$driver getInst] getMaster] getName]]
  }
  return $candidates
}

# The wire from the tap to the pin is judged at about 0.3 ps/um at the slow corner.
proc choose_tap {iterm candidates target} {
  set pin_box [$iterm getBBox]
  set best ""
  dict for {net candidate} $candidates {
    lassign $candidate arrival x y master
    set distance [to_um [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    if {[string match ICG* $master] && $distance > 15} continue
    set score [expr {abs($arrival + 0.3 * $distance - $target) + 0.3 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance]
    }
  }
  return $best
}

# A lane's registers can sit far from its table, so its tree may have no net near the
# macro. Such a macro gets a buffer of its own beside its clock pin, and the long wire
# then only carries that buffer's input.
estimate_parasitics -placement
set tap_pin [dict create]
dict for {name net_name} $macro_clock {
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set nearest ""
  dict for {net candidate} [tap_candidates $net_name] {
    lassign $candidate arrival x y
    set distance [to_um [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > 40} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] \
      macro_clock_buffer_[dict size $tap_pin]]
    set buffered [odb::dbNet_create $block [$buffer getName]_net]
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set tap_pin $name [$buffer findITerm A]
  } else {
    dict set tap_pin $name $iterm
  }
}
global_connect
detailed_placement

# The second pass aims each macro earlier by what the first one missed.
set aims [dict create]
dict for {name net_name} $macro_clock {
  dict set aims $name $target
}
foreach pass {1 2} {
  dict for {name net_name} $macro_clock {
    set iterm [dict get $tap_pin $name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  estimate_parasitics -placement
  set candidates [dict create]
  foreach net_name [lsort -unique [dict values $macro_clock]] {
    dict set candidates $net_name [tap_candidates $net_name]
  }

  set tap_log [open $report_dir/macro_taps.rpt w]
  dict for {name net_name} $macro_clock {
    set iterm [dict get $tap_pin $name]
    lassign [choose_tap $iterm [dict get $candidates $net_name] [dict get $aims $name]] \
      score net arrival distance
    $iterm connect $net
    set via [expr {[[$iterm getInst] getName] eq $name ? "" : " through [[$iterm getInst] getName]"}]
    puts $tap_log [format "%-40s %-28s -> %-36s driver at %6.1f ps, %5.1f um away%s" \
      $name $net_name [$net getName] $arrival $distance $via]
  }
  close $tap_log
  estimate_parasitics -placement

  set arrivals [macro_arrivals]
  dict for {name net_name} $macro_clock {
    set pin_name [sta::get_full_name [sta::find_pin "$name/clk"]]
    set miss [expr {max(-150.0, min(150.0, [clock_ps [dict get $arrivals clk slow $pin_name]] - $target))}]
    dict set aims $name [expr {[dict get $aims $name] - $miss}]
  }
}
puts [exec cat $report_dir/macro_taps.rpt]

# port budgets
# With the tree in place, the SDC's at_mean_arrival hands each port a reference register.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $report_dir/clock_cts.rpt

# repair
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/cts_hold_unrepaired.rpt
# No repair_design here. On this tree it stopped three times with a segmentation fault
# (dbNetwork::net in repairDriver), at 8 threads and at 1, while the stitched database
# before the tree repairs cleanly. The global route stage repairs slew and capacitance.

# The balanced tree's buffers are kept as they are. Setup repair would otherwise swap some
# of them to SLVT and move their branches 20 to 40 ps earlier. Clock gates stay free, as in
# the global route stage: hold repair stops with RSZ-3009 when the only loads it would
# buffer are enables of marked gates (R17).
set tree_cells [clock_tree_cells {clk pclk}]
foreach inst $tree_cells {
  $inst setDoNotTouch [expr {![is_clock_gate $inst]}]
}
puts "cts: [llength $tree_cells] clock tree cells, gates aside, kept from repair"
repair_timing -setup -repair_tns 100 -verbose
repair_hold 5 -max_iterations 800 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_func_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_func_hold.rpt
clock_report $report_dir/clock_cts.rpt
record_figures cts func

save_stage cts
