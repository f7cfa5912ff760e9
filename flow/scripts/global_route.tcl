# Global route and repair on its parasitics

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
load_stage shift_hold
set report_dir $flow_dir/reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# route
# M8 and M9 carry power only. The lower layers are derated more, which leaves the router
# room for pin access on M2 and M3 and lifts the long nets.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
tee -file $report_dir/global_route.txt {
  global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
}
estimate_parasitics -global_routing
record_figures grt_unrepaired func

# repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold is left to the ECO on the routed wires. Here it stalled twice on scan inputs whose
# capture flops hang far from their leaf buffers, adding buffers without gain (R06, R10).
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/global_route_congestion_repaired.rpt
estimate_parasitics -global_routing

check_placement -verbose
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/global_route_func_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/global_route_func_hold.rpt
record_figures global_route func

save_stage global_route
