# Patch on the routed database: the last slew, setup and hold misses of one mode
#
# The ECO routes the whole block afresh and repairs on its global route, and its detailed
# route then costs 6 to 21 ps of setup and up to 30 ps of hold (R23 to R25: hold +6.9 ps on
# the global route, -23.5 ps extracted). It repairs the functional mode only, since the shift
# mode's SDC cannot follow the functional one in a session (OpenSTA can neither replace nor
# unset an input delay that has a reference pin). This stage repairs one mode, PATCH_MODE, on
# the extracted wires of a routed database (PATCH_FROM). Only new and resized cells move, an
# incremental global route gives new guides to the nets that changed while the others keep
# theirs, and the detailed route then follows those guides for every net.
#
# Sourced by patch_shift.tcl and patch_func.tcl, which set the mode, the database and the
# repairs.

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/repair_hold.tcl
source flow/scripts/branch_balance.tcl
source flow/scripts/routed.tcl

proc patch_extract {name} {
  global platform flow_dir
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$name.spef
  }
}

proc net_pin_table {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# Port registers' clock arrival against the mean of all registers, at SS and FF, as the
# port budgets count it: the latest and the earliest, and how many lie over 44.4 ps.
proc report_port_registers {stage} {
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
  set arrivals [dict get [register_arrivals] clk]
  foreach corner {slow fast} {
    set times [dict get $arrivals $corner]
    set all_mean [mean [lmap time [dict values $times] {clock_ps $time}]]
    set offsets {}
    dict for {pin time} $times {
      if {[dict exists $names [regsub {/CLK$} $pin {}]]} {
        lappend offsets [expr {[clock_ps $time] - $all_mean}]
      }
    }
    set over [llength [lsearch -all -inline -not [lmap offset $offsets {expr {abs($offset) > 44.4}}] 0]]
    puts [format "%s: port registers at %s, mean %.1f ps, %d of them from %.1f to %.1f ps, %d over 44.4 ps" \
      $stage $corner $all_mean [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] $over]
  }
}

# patch_stage STAGE FROM MODE REPAIRS: REPAIRS is a script run with the mode's SDC read and
# the extracted wires loaded.
proc patch_stage {stage from mode repairs} {
  global flow_dir
  set report_dir $flow_dir/reports
  load_stage $from
  set block [ord::get_db_block]
  puts "$stage: supplies connected with [connect_supplies $block] marked cells released"

  # Fillers make way for the new cells. They go before the parasitics are estimated, since
  # a cell removed after the estimate leaves them in a state that the repairs refuse
  # (EST-0104, first trial of this stage, as with the clock chains in R14).
  remove_fillers

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  patch_extract ${stage}_before
  record_figures ${stage}_before $mode
  if {$mode eq "func"} {
    report_port_registers ${stage}_before
  }

  # The clock tree's buffers stay as they are, as in the tree stage; its gates stay free,
  # since hold repair stops with RSZ-3009 where the only loads it would buffer are enables
  # of marked gates (R17).
  foreach inst [clock_tree_cells {clk pclk}] {
    $inst setDoNotTouch [expr {![is_clock_gate $inst]}]
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pin_table $block]

  # The repairs run on the extracted wires alone. With the incremental global route
  # started before them, setup repair stopped with GRT-0703 (no route segment at a pin) in
  # both of its attempts in R27's first functional patch, and setup stayed at -26.9 ps.
  uplevel #0 $repairs

  # The incremental global route starts after the repairs, with the ECO's layer
  # adjustments, and each changed net is marked for it below by taking one of its pins off
  # and back on.
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.15
  set_global_routing_layer_adjustment M6 0.0
  global_route -start_incremental -allow_congestion

  # Only new and resized cells are legalized; the others are locked where they stand.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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

  # Nets whose pins changed, and nets on new, resized or moved cells, get new guides from
  # the incremental global route, and the others keep theirs.
  set touched [dict create]
  dict for {name pins} [net_pin_table $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/${stage}_congestion.rpt

  # Every signal wire goes, and the detailed route follows the guides again. A detailed
  # route beside the kept wires of the other nets assigned tracks to every net once more and
  # stood at 2.7 million violations after its first pass (first trial of this stage, as in
  # R13's ECO).
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "$stage: [dict size $touched] nets changed; wires of all $destroyed routed signal nets taken off"

  write_db $flow_dir/${stage}_global_route.odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

  # Some nets that the repairs create before the incremental global route starts come out
  # of it without guides, even when marked, and the detailed route then leaves them without
  # wires and reports no violation: R29's functional patch left 90 such nets open, which
  # sign-off's routing, lvs and parasitics checks found. A net without a wire stops the
  # stage here. A second route of only those nets (a global route of the whole block for
  # their guides, every other net's guides cleared) stopped with DRT-1231 on a scan enable
  # pin in R29's trial, and is not in the flow.
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "$stage: [llength $unrouted] nets without wires after the detailed route:\
      [join [lrange $unrouted 0 9] {, }]"
  }

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  connect_supplies $block
  # saved before extraction, which drops the router's patches (R19)
  save_stage $stage

  patch_extract $stage
  record_figures $stage $mode
  if {$mode eq "func"} {
    report_port_registers $stage
  }
}
