# Detailed route, antenna check, fill

source flow/scripts/common.tcl
source flow/scripts/routed.tcl
load_stage global_route 0
set report_dir $flow_dir/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# route
# The layer range comes from set_routing_layers above, since detailed_route no longer takes one.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this only confirms there is nothing to do.
check_antennas -report_file $report_dir/antennas.rpt

# The routed database is kept before fill, so that a failure there costs no routing.
write_db $flow_dir/route_unfilled.odb

# fill
# Plain fillers only, since decap placed after routing can break spacing to the wires.
# Rows take the filler of their own threshold voltage, so each flavour is offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
puts "route: supplies connected with [connect_supplies [ord::get_db_block]] marked cells released"

save_stage route
