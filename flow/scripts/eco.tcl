# ECO on the routed database: clock, slew, setup and hold repair
#
# Clock leaves, port register delays and slew are repaired on the extracted wires, with new
# cells placed into the filler gaps. The whole block is then routed again, and setup and
# hold are repaired on that global route before it is routed in detail.

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/repair_hold.tcl
source flow/scripts/branch_balance.tcl
source flow/scripts/routed.tcl
load_stage route
set report_dir $flow_dir/reports
set block [ord::get_db_block]

# With two corners defined, the parasitics that extract_parasitics leaves in the session
# reach neither corner, and timing then sees the pins' capacitance alone (R11: +8.7 ps of
# setup slack against -255.8). They go out as SPEF and come back in for each corner.
# The placement estimate comes first and is then overwritten net by net, so that the
# repairs below estimate the nets that they change instead of leaving them without wires.
proc extract_both {} {
  global platform flow_dir
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
  }
}

# supplies (routed.tcl)
puts "eco: supplies connected with [connect_supplies $block] marked cells released"

# Fillers make way for the repair's cells, and come back after routing.
remove_fillers

# clock loops
# The leaf balance of R12's global route stage let two late leaves of one branch take their
# inputs from each other's outputs, which left 11 registers of lane 1 without a clock, and
# in R13 one split leaf buffer took its input from its own output (4 registers of lane 1).
# A buffer found in such a loop takes its input from the nearest net of its own subtree: the
# subtree is found through the nearest other buffer that clocks bits of the same RTL
# registers (the register name up to its bit index), since bits of one register share its
# enable and so its clock gate, and is walked down from the gate's output, leaving out the
# loop. Its delay is timed as it stands. This comes before extraction.
proc clock_loop_buffers {block} {
  set looped {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
      set driver [driver_iterm $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      if {[$driver getInst] eq $inst} {
        lappend looped $inst
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $looped
}

# RTL register names, without bit index and cell suffix, of the registers a buffer clocks
proc clocked_registers {inst} {
  set names {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [register_clock_pin $iterm]} {
      set name [[$iterm getInst] getName]
      regsub {\$_.*$} $name {} name
      regsub {\\\[\d+\\\]$} $name {} name
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

set loop_nets {}
set looped [clock_loop_buffers $block]
set looped_nets [dict create]
foreach inst $looped {
  dict set looped_nets [[$inst findITerm Y] getNet] 1
  dict set looped_nets [[$inst findITerm A] getNet] 1
}
foreach inst $looped {
  set registers [clocked_registers $inst]
  if {![llength $registers]} {
    error "eco: clock loop through [$inst getName], which clocks no register"
  }
  lassign [[$inst findITerm A] getAvgXY] found x y
  set best ""
  foreach other [$block getInsts] {
    if {[lsearch -exact $looped $other] >= 0} continue
    if {![string match BUF* [[$other getMaster] getName]]} continue
    set input [[$other findITerm A] getNet]
    if {$input eq "NULL" || [dict exists $looped_nets $input]} continue
    set shared 0
    foreach name [clocked_registers $other] {
      if {[lsearch -exact $registers $name] >= 0} {
        set shared 1
        break
      }
    }
    if {!$shared} continue
    lassign [[$other findITerm A] getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $input [$other getName]]
    }
  }
  if {$best eq ""} {
    error "eco: no buffer beside [$inst getName] clocks its registers ([join $registers {, }])"
  }
  # That buffer names the subtree; the net of the subtree whose driver is nearest is taken.
  set net [lindex $best 1]
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![dict exists $looped_nets $current]} {
      set driver [driver_iterm $current]
      if {$driver ne ""} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $current [[$driver getInst] getName]]
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]] || [lsearch -exact $looped $load] >= 0} continue
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  lappend loop_nets [[$inst findITerm A] getNet] [lindex $best 1]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [lindex $best 1]
  puts "eco: [$inst getName] taken out of a clock loop onto [[lindex $best 1] getName], the\
    output of [lindex $best 2] [format %.1f [to_um [lindex $best 0]]] um away, for\
    [join $registers {, }]"
}

# The functional mode: SS for setup and FF for hold.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_both
record_figures eco_before func

# Cells keep their place unless the repair adds or resizes them.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Pin swaps and reconnected clock pins change a net without moving a cell, so each net's
# pins are noted as well.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
set pins_before [net_pins $block]

# clock leaves
# Some leaf nets still reach registers 40 to 80 um from their buffer (R18: 328 ps of slew at
# the registers of the result stage's entry 21, whose leaf also carries a dummy load beside
# its buffer and so was left alone by the clock tree stage's leaf repair). On every clock
# net with a register over the slew limit, the registers beyond reach of the driver get a
# buffer for each cluster of them. Slews are in the Liberty's unit, ps.
proc split_slow_leaves {limit reach max_span max_sinks buffer_master} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![register_clock_pin $iterm]} continue
    set net [$iterm getNet]
    dict set nets [$net getId] $net
  }
  set added 0
  set kept 0
  dict for {id net} $nets {
    set driver [driver_iterm $net]
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![register_clock_pin $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      if {[to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $reach} {
        lappend far [list $iterm [to_um $x] [to_um $y]]
      }
    }
    if {![llength $far]} {
      puts "eco: [$net getName] has no register beyond $reach um of its driver"
      incr kept
      continue
    }
    set index 0
    foreach cluster [leaf_clusters $far $max_span $max_sinks] {
      lassign [centre $cluster] x y
      set name "eco_leaf_${id}_$index"
      set pins [lmap sink $cluster {iterm_pin [lindex $sink 0]}]
      insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      incr index
      incr added
    }
  }
  puts "eco: [dict size $nets] clock nets over $limit ps, $added buffers added, $kept left as they were"
}

proc report_clock_pin_slew {limit} {
  set over 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    incr over [expr {$slew > $limit}]
  }
  puts [format "eco: clock pins up to %.1f ps, %d over %.0f ps" $worst $over $limit]
}

# port registers
# At FF the stream and event skids, which hang on clk ahead of the root gate, came 45 to
# 53 ps before the mean clock arrival of all registers, against 44.4 ps, while at SS they
# sat within 25 ps of it (R18: 172 of 571 port registers over at FF, queue_empty 72.5 ps
# early). Their branch has less wire delay than the gated ones, so it speeds up more at the
# fast corner. The early port registers of each leaf get a delay buffer in front of them,
# pass by pass, while FF finds them more than target ps early and SS finds them at most
# slow_room ps late, since one more buffer adds about 17 ps at SS and 10 ps at FF. After
# each pass, settle (a command) brings the new buffers' wires into the estimate.
proc port_registers {} {
  set names [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach inst [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set names [get_full_name $inst] 1
    }
  }
  foreach port [all_outputs] {
    foreach inst [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set names [get_full_name $inst] 1
    }
  }
  return $names
}

proc delay_early_port_registers {target slow_room passes buffer_master settle} {
  set block [ord::get_db_block]
  set names [port_registers]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [dict get [register_arrivals] clk]
    set times {}
    foreach corner {slow fast} {
      set ports {}
      dict for {pin time} [dict get $arrivals $corner] {
        set inst [regsub {/CLK$} $pin {}]
        if {[dict exists $names $inst]} {
          dict set ports $pin [clock_ps $time]
        }
      }
      dict set times $corner $ports
    }
    set slow_mean [mean [lmap time [dict values [dict get $arrivals slow]] {clock_ps $time}]]
    set fast_mean [mean [lmap time [dict values [dict get $arrivals fast]] {clock_ps $time}]]
    set groups [dict create]
    dict for {pin fast} [dict get $times fast] {
      set slow [dict get $times slow $pin]
      if {$fast_mean - $fast <= $target || $slow - $slow_mean > $slow_room} continue
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      dict lappend groups [[$iterm getNet] getId] $iterm
    }
    puts [format "eco: port registers pass %d, %d of them, all registers' mean %.1f ps at SS and %.1f at FF,\
      %d leaves with registers over %.0f ps early at FF,\
      earliest %.1f ps at FF" $pass [dict size [dict get $times fast]] \
      $slow_mean $fast_mean [dict size $groups] $target \
      [expr {[tcl::mathfunc::min {*}[dict values [dict get $times fast]]] - $fast_mean}]]
    if {![dict size $groups]} break
    set index 0
    dict for {id iterms} $groups {
      set sinks [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm [to_um $x] [to_um $y]
      }]
      lassign [centre $sinks] x y
      set name "eco_port_delay_${pass}_$index"
      insert_buffer -buffer_cell $buffer_master -load_pins [lmap iterm $iterms {iterm_pin $iterm}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr index
    }
    uplevel #0 $settle
  }
}

# Hold repair on the extracted wires
# ECO_TIMING=0 leaves it out. The leaf balance that R12's ECO ran first took over 18 minutes
# on extracted parasitics without ending, and setup repair had stalled at the global route
# stage on the clock-gate enable checks, so the ECO repairs hold only. The repair is bounded
# by a buffer budget, since it can stall on a few scan inputs and keep adding buffers
# without gain; running out of budget ends the repair, not the stage.
# Only the functional mode is repaired here. The shift mode's SDC cannot follow the
# functional one in a session, since OpenSTA can neither replace nor unset an input delay
# that has a reference pin, and its hold paths were repaired by the shift_hold stage.
# Clock and slew fixes are judged on the extracted wires.
if {$::env(ECO_TIMING)} {
  report_clock_pin_slew 60
  split_slow_leaves 50 15.0 20.0 16 BUFx12_ASAP7_75t_L
  record_figures eco_leaves func
  report_clock_pin_slew 60

  # Slew and load limits: R13's routed wires left 526 pins over 320 ps at SS, and R18's
  # 549, on nets that the global route stage's repair had judged by estimates.
  if {[catch {repair_design -verbose} message]} {
    puts "eco: design repair stopped: $message"
  }
  record_figures eco_design func
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets
# Every net on a new, resized or moved cell, and every net whose pins changed, is counted
# for the log.
set touched [dict create]
foreach net $loop_nets {
  dict set touched [$net getName] $net
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets changed"

# routes
# Every signal wire goes and the whole block is routed again, globally and then in detail.
# Detailed routing beside the old wires gave millions of violations (R13). Routing all nets
# again from the route stage's guides, with an incremental global route of the changed nets
# on top, still stood at 8,540 violations after four iterations, with shorts up to M6, so
# the global route now starts afresh on the edited placement as the global route stage's
# did, with the same layer adjustments.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of all $destroyed routed signal nets destroyed"
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M6 0.0
global_route -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt -verbose

# test clock delay in the shift mode
# mean clk arrival at the fast corner of the APB flops and of the others, with the test
# clock mux passing clk
proc shift_domain_means {} {
  unset_case_analysis [get_ports test_mode]
  sta::worst_slack_cmd max
  set apb {}
  set core {}
  dict for {pin time} [dict get [register_arrivals] clk fast] {
    if {[regexp {^u_apb\.|u_apb_sync\.} $pin]} {
      lappend apb [clock_ps $time]
    } else {
      lappend core [clock_ps $time]
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  sta::worst_slack_cmd max
  return [list [mean $apb] [mean $core]]
}

proc fast_clk_arrival {iterm} {
  set arrivals [::clock_arrival::at_vertex [lindex [[iterm_pin $iterm] vertices] 0] rise 1]
  if {![dict exists $arrivals clk fast]} {
    return ""
  }
  return [clock_ps [dict get $arrivals clk fast]]
}

proc align_test_clock {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set mux [[driver_iterm [$block findNet clk_apb]] getInst]
  set clock_input ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq ""} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [fast_clk_arrival $input] ne ""} {
        set clock_input $input
      }
    }
  }
  if {$clock_input eq ""} {
    error "eco: no clk input on the test clock mux"
  }
  lassign [shift_domain_means] apb core
  puts [format "eco: APB flops at %.1f ps, core flops at %.1f ps in shift (fast)" $apb $core]

  # delay in front of the mux, about 10 ps a BUFx2 at the fast corner
  lassign [[$clock_input getInst] getLocation] mux_x mux_y
  set location [list [to_um $mux_x] [to_um $mux_y]]
  set clock_pin [iterm_pin $clock_input]
  foreach pass {1 2} {
    set count [expr {int(($core - 5.0 - $apb) / 10.0)}]
    if {$count <= 0} break
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $clock_pin] \
        -location $location -buffer_name eco_test_clock_delay_${pass}_$i
    }
    legalize_and_route
    lassign [shift_domain_means] apb core
    puts [format "eco: %d delay buffers, APB flops at %.1f ps, core flops at %.1f ps in shift (fast)" \
      $count $apb $core]
  }
}

# setup and hold
# The fresh route takes other detours than the route stage's: setup repaired to +15.3 ps
# and hold to +0.7 ps on the route stage's extracted wires read -170.0 and -65.7 ps after
# it (R19, first run). So both are repaired on this route's own parasitics, as in the
# global route stage, where setup ended at +0.1 ps and read -50.0 ps after detailed routing
# (R18), so it gets a 50 ps margin here. Each repair's cells are legalized and their nets
# routed again before the next, and legalizing the hold cells took setup from -14.4 to
# -200.1 ps (R19, second run), so setup is repaired once more after hold.
proc legalize_and_route {} {
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

if {$::env(ECO_TIMING)} {
  estimate_parasitics -global_routing
  record_figures eco_route_estimate func

  # The leaves split on the route stage's wires took the register clock pins over 60 ps
  # from 181 to 56, and the fresh route took them back to 201 (R20). So the split is made
  # again on this route.
  report_clock_pin_slew 60
  split_slow_leaves 50 15.0 20.0 16 BUFx12_ASAP7_75t_L
  legalize_and_route
  report_clock_pin_slew 60
  record_figures eco_route_leaves func

  # test clock delay
  # The tree stage lines the APB flops, which shift on clk through the test clock mux, up
  # with the core flops. The balance and the leaf splits after it move the core's mean, and
  # R21 ended with the APB flops 106 ps early in the shift mode, so shift hold missed by
  # 73.5 ps from the APB registers to the configuration's. The mux's clk input gets more
  # delay here. In the functional mode the mux passes pclk, so this changes no functional
  # path. test_mode is released while the two domains are measured on clk.
  align_test_clock

  # port registers
  # R23's ECO delayed them on the route stage's extracted wires, until FF found none more
  # than 33 ps early. The leaf splits and the fresh route after that took the mean of all
  # registers from 599.5 to 576.7 ps at SS and from 388.4 to 368.5 ps at FF, and R26 found
  # 297 port registers up to 98 ps late at SS, all within 21 ps at FF. They are delayed
  # now, once the tree is complete, and only while one more buffer's 17 ps at SS keeps them
  # within 30 ps of the mean.
  delay_early_port_registers 30.0 13.0 5 BUFx2_ASAP7_75t_L legalize_and_route
  record_figures eco_route_ports func

  # Slew on the new routes. The repair on the route stage's wires left 221 pins over 320 ps
  # at SS after the fresh route (R20). The functional SDC holds test_mode and scan_en, and
  # repair_design leaves constant nets alone, so both are released for it: the enables of
  # the banks' observe gates, which test_mode drives, read 462 ps at TT in R20.
  unset_case_analysis [get_ports {test_mode scan_en}]
  if {[catch {repair_design -verbose} message]} {
    puts "eco: design repair stopped: $message"
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  legalize_and_route
  record_figures eco_route_design func
  foreach margin {50 50} {
    if {[catch {repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose} message]} {
      puts "eco: setup repair stopped: $message"
    }
    legalize_and_route
    record_figures eco_setup func
  }

  if {[catch {repair_hold 8 -max_buffer_percent 4 -verbose} message]} {
    puts "eco: func hold repair stopped: $message"
  }
  legalize_and_route
  record_figures eco_hold func

  if {[catch {repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose} message]} {
    puts "eco: setup repair stopped: $message"
  }
  legalize_and_route
  check_placement -verbose
  record_figures eco_repaired func
}

# dead clock buffers
# The leaf balance and the leaf splits leave clock buffers that drive nothing, and they
# switch with the clock all the same (36 in R21's final database, 21 of them on clk ahead of
# the root gate). They go before the detailed route, since taking them out of the routed
# database left M1 stubs below the minimum area on the nets that fed them (R23). The global
# router is told of every removal, so that its guides for the detailed route stay whole.
global_route -start_incremental -allow_congestion
puts "eco: [remove_dead_clock_cells {clk pclk}] clock buffers that reach no sink taken out"
global_route -end_incremental -allow_congestion
write_db $flow_dir/eco_global_route.odb

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies $block

# The database is saved before extraction, which drops the router's patches. Saved after
# it, the database lost its minimum-area patches and broke 36,075 routing rules and
# 29,215 DRC rules that the detailed route had met (R19).
save_stage eco

# figures on the extracted wires
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_both
record_figures eco func
report_clock_pin_slew 60
