# Timing ECO on the routed database: hold and setup repair on extracted parasitics
#
# Global-route parasitics misjudge the clock wires by tens of picoseconds, so the last hold
# and setup misses are repaired here, on the routed wires, with new cells placed into the
# filler gaps and only their nets routed again.

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
load_stage route
set report_dir $flow_dir/reports
set block [ord::get_db_block]

# With two corners defined, the parasitics that extract_parasitics leaves in the session
# reach neither corner, and timing then sees the pins' capacitance alone (R11: +8.7 ps of
# setup slack against -255.8). They go out as SPEF and come back in for each corner.
proc extract_both {} {
  global platform flow_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
  }
}

# Each mode in turn: func at SS for setup and FF for hold, then shift for its hold paths.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_both
record_figures eco_before func

remove_fillers
global_route -start_incremental

# Cells keep their place unless the repair adds or resizes them.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold repair is bounded by a buffer budget, since it can stall on a few scan inputs
# and keep adding buffers without gain. Running out of budget ends the repair, not the stage.
repair_timing -setup -repair_tns 100 -max_passes 20 -verbose
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 4 -verbose} message]} {
  puts "eco: func hold repair stopped: $message"
}

read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose} message]} {
  puts "eco: shift hold repair stopped: $message"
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

# The wires of every net on a new, resized or moved cell are routed again.
set touched [dict create]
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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_both
record_figures eco func

save_stage eco
