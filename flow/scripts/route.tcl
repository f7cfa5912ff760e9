# Detailed route, antenna check, fill

source flow/scripts/common.tcl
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

# fill
# Plain fillers only, since decap placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

save_stage route
