# Global route and repair on its parasitics

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/branch_balance.tcl
source flow/scripts/leaf_balance.tcl
load_stage shift_hold
set report_dir $flow_dir/reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# route
# M8 and M9 carry power only. About 2,150 to 2,450 nets cross each vertical line between
# x = 185 and 230 um, where M6 over the macros and M2, M4 and M6 in the north band are the
# only horizontal tracks (R18). M2 keeps 0.3 of its tracks back for pin access, near the
# platform's 0.25, and M6 none, since over a macro it reaches no pin. With M2 at 0.5 and M6 at
# 0.05 the global route ended with 116 overflow after 50 extra iterations, and a
# four-iteration trial of the same database read 827 against 105 with these figures (R18).
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M6 0.0
# Any overflow that is left goes to the detailed router, so every call of the stage allows
# congestion. grt resets that setting on every global_route call, incremental ones too.
# tee takes its command without substitution, so the command is built as a list.
tee -file $report_dir/global_route.txt [list global_route -allow_congestion \
  -congestion_report_file $report_dir/global_route_congestion.rpt -verbose]
estimate_parasitics -global_routing
record_figures grt_unrepaired func
clock_report $report_dir/clock_global_route_unbalanced.rpt

# clock balance on the routes
# The tree stage balanced on placement estimates, and the routes' detours around the macros
# spread gates and leaves by up to 100 ps again. Gates, then leaves, are balanced once more
# on the global routes' parasitics, with the tree's cells released from repair meanwhile.
# The placer is run once first, since insert_buffer needs its grid.
set tree_cells [clock_tree_cells {clk pclk}]
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
detailed_placement
foreach {pass kind} {4 branches 5 leaves 6 leaves} {
  global_route -start_incremental -allow_congestion
  if {$kind eq "branches"} {
    balance_branches u_clock_reset.u_root_gate.u_cell 12.0 \
      $report_dir/clock_branches_$pass.rpt $pass
  } else {
    balance_leaves 15.0 $report_dir/clock_leaves_$pass.rpt $pass
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
# Clock gates stay free: repair_timing stops with ODB-0370 when it buffers the enable of a
# gate marked dont_touch. The supplies of the marked cells are connected at the end of the
# route stage (routed.tcl): a global_connect here left the estimated parasitics in a state
# that repair_design refused (EST-0104, first R13 run).
set tree_cells [clock_tree_cells {clk pclk}]
foreach inst $tree_cells {
  $inst setDoNotTouch [expr {![is_clock_gate $inst]}]
}
clock_report $report_dir/clock_global_route_balanced.rpt
record_figures grt_balanced func

# repair
repair_design
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Hold is left to the ECO on the routed wires. Here it stalled twice on scan inputs whose
# capture flops hang far from their leaf buffers, adding buffers without gain (R06, R10).
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
record_figures grt_legalized func

# Legalizing the repair's cells took back 80 ps of its gain in R12 and R13, since they
# stand where the repair put them only roughly. A second round works on the legal
# placement and changes far fewer cells.
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/global_route_congestion_repaired.rpt
estimate_parasitics -global_routing

check_placement -verbose
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/global_route_func_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/global_route_func_hold.rpt
record_figures global_route func

save_stage global_route
