# Patch on the routed database: the last slew, setup and hold misses of one mode
#
# The ECO routes the whole block afresh and repairs on its global route, and its detailed
# route then costs 6 to 21 ps of setup and up to 30 ps of hold (R23 to R25: hold +6.9 ps on
# the global route, -23.5 ps extracted). It repairs the functional mode only, since the shift
# mode's SDC cannot follow the functional one in a session (OpenSTA can neither replace nor
# unset an input delay that has a reference pin). This stage repairs one mode, PATCH_MODE, on
# the extracted wires of a routed database. Only new and resized cells move, the nets that
# changed get new guides, and the detailed route then routes every net along its guides.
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

# {net {guide ...}}: each guide's layers, box and flags, to be put back after a new global route
proc save_guides {block} {
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

proc restore_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
  }
}

proc unguided_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      lappend names [$net getName]
    }
  }
  return $names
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
  set guides [save_guides $block]

  uplevel #0 $repairs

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

  # Nets whose pins changed, new nets, and nets on new, resized or moved cells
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

  # routes
  # The changed nets get guides from a global route of the whole block, and every other net
  # gets its old guides back, so that the detailed route, which routes every net again, takes
  # the old paths wherever nothing changed. Three other ways failed. A detailed route beside
  # the kept wires of the unchanged nets stood at 2.7 million violations after its first pass
  # (first trial of this stage, as in R13's ECO). An incremental global route of the marked
  # nets, in a session without the router's own routes, left 90 new nets of R29's functional
  # patch without guides and so without wires, and with those routes made at the start of the
  # session it crashed in the legalization (signal 11 in GlobalRouter::addDirtyNet, R31's
  # first trial). New guides for every net cost 63 to 90 ps of setup against the extracted
  # wires that the repairs had seen (R31's second trial).
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.15
  set_global_routing_layer_adjustment M6 0.0
  global_route -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.rpt
  set kept 0
  dict for {name net_guides} $guides {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength $net_guides]} continue
    restore_guides $net $net_guides
    incr kept
  }
  puts "$stage: [dict size $touched] nets changed and routed globally again, $kept kept their\
    guides; wires of all $destroyed routed signal nets taken off"

  # The detailed route leaves a net without guides unrouted and reports no violation.
  set unguided [unguided_nets $block]
  if {[llength $unguided]} {
    error "$stage: [llength $unguided] nets without guides: [join [lrange $unguided 0 9] {, }]"
  }

  write_db $flow_dir/${stage}_global_route.odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

  # A net without a wire stops the stage: R29's functional patch left 90 open, which only
  # sign-off's routing, lvs and parasitics checks found.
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
  report_check_types -max_slew -violators > $report_dir/${stage}_slew.rpt
  set channel [open $report_dir/${stage}_slew.rpt]
  puts "$stage: [regexp -all {VIOLATED} [read $channel]] pins over their slew limit"
  close $channel
  if {$mode eq "func"} {
    report_port_registers $stage
  }
}

# functional repairs, used by the functional patches

proc port_register_names {} {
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

proc delay_early_ports {fast_limit slow_room passes buffer_master} {
  set names [port_register_names]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [dict get [register_arrivals] clk]
    set means {}
    foreach corner {slow fast} {
      dict set means $corner [mean [lmap time [dict values [dict get $arrivals $corner]] {clock_ps $time}]]
    }
    set groups [dict create]
    dict for {pin time} [dict get $arrivals fast] {
      if {![dict exists $names [regsub {/CLK$} $pin {}]]} continue
      set fast [expr {[clock_ps $time] - [dict get $means fast]}]
      set slow [expr {[clock_ps [dict get $arrivals slow $pin]] - [dict get $means slow]}]
      if {$fast >= -$fast_limit || $slow > $slow_room} continue
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      dict lappend groups [[$iterm getNet] getId] $iterm
    }
    puts "patch_func: port registers pass $pass, [dict size $groups] leaves with registers over $fast_limit ps early at FF"
    if {![dict size $groups]} break
    set index 0
    dict for {id iterms} $groups {
      set sinks [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm [to_um $x] [to_um $y]
      }]
      lassign [centre $sinks] x y
      set name "patch_port_delay_${pass}_$index"
      insert_buffer -buffer_cell $buffer_master -load_pins [lmap iterm $iterms {iterm_pin $iterm}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr index
    }
  }
}

# Clock gate enables that miss setup over a long wire get a buffer beside their driver.
# R29's sign-off left ev_valid to the queue's head gate enable at -23.3 ps, where the last
# gate (an AOI22x1) drove 54 um of wire to the enable with a 131 ps slew at SS. Setup repair
# left that path alone in R27's, R28's and R29's patches.
proc buffer_late_enables {slack_limit buffer_master} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set enable [get_pins "[$inst getName]/ENA"]
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $slack_limit} continue
    set net [[$inst findITerm ENA] getNet]
    set driver [driver_iterm $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $buffer_master -load_pins [list $enable] \
      -location [list [to_um $x] [to_um $y]] -buffer_name patch_enable_buffer_$index \
      -net_name patch_enable_buffer_${index}_net
    puts [format "patch_func: %s enable slack %.1f ps, buffered beside %s" \
      [$inst getName] $slack [[$driver getInst] getName]]
    incr index
  }
  puts "patch_func: $index clock gate enables buffered"
}

# Clock gates whose enable misses setup at SS, with registers that come early at FF, get a
# delay buffer in front of their clock pin. R28, the first trial of the patch stages (on
# R23's ECO database), left ev_valid to the queue's head gate enable at -3.3 ps in sign-off,
# a path that setup repair could not shorten, while that gate's registers sat about 40 ps before the
# mean at FF. The later gate clock gives the enable the buffer's delay, and takes its
# registers towards the mean at FF.
proc delay_gates_for_enables {slack_limit early_limit slow_room buffer_master} {
  set block [ord::get_db_block]
  set arrivals [dict get [register_arrivals] clk]
  set fast_mean [mean [lmap time [dict values [dict get $arrivals fast]] {clock_ps $time}]]
  set slow_mean [mean [lmap time [dict values [dict get $arrivals slow]] {clock_ps $time}]]
  set index 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set enable [get_pins "[$inst getName]/ENA"]
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $slack_limit} continue
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    set fast {}
    set slow {}
    foreach pin $registers {
      if {[dict exists $arrivals fast $pin]} {
        lappend fast [expr {[clock_ps [dict get $arrivals fast $pin]] - $fast_mean}]
        lappend slow [expr {[clock_ps [dict get $arrivals slow $pin]] - $slow_mean}]
      }
    }
    if {![llength $fast]} continue
    set latest_slow [tcl::mathfunc::max {*}$slow]
    set mean_fast [mean $fast]
    puts [format "patch_func: %s enable slack %.1f ps, %d registers at %.1f ps from the mean at FF, latest %.1f ps at SS" \
      [$inst getName] $slack [llength $fast] $mean_fast $latest_slow]
    if {$mean_fast > -$early_limit || $latest_slow > $slow_room} continue
    set clock_pin [iterm_pin [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_master -load_pins [list $clock_pin] \
      -location [list [to_um $x] [to_um $y]] -buffer_name patch_gate_delay_$index \
      -net_name patch_gate_delay_${index}_net
    incr index
  }
  puts "patch_func: $index clock gates delayed for their enables"
}
