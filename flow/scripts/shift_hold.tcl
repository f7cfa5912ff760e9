# Hold repair in the shift mode
#
# The functional SDC cuts hold between clk and pclk, and in test mode the APB domain shifts
# and captures on clk through the test clock mux. Those paths only get their hold check,
# and their buffers, in the shift mode.

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
load_stage cts
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
record_figures cts shift

repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $flow_dir/reports/shift_hold.rpt
record_figures shift_hold shift

save_stage shift_hold
