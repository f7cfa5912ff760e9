# Second functional patch, on the first one's extracted wires
#
# The nets that a patch changes are repaired on estimated wires and then routed on new
# guides, and their routes came out longer than the estimate: R31's first functional patch
# went from -4.2 to -34.2 ps of setup (36 endpoints), mostly a lane's run registers behind a
# buffer whose net the hold repair had changed. A second pass repairs on those routes and
# changes far fewer nets (117 in R31), but its own route still cost up to 20 ps on paths
# through them, one of them behind a hold cell of its own repair. So this pass repairs setup
# to 25 ps, and its hold repair keeps 25 ps of setup slack.
source flow/scripts/patch.tcl

patch_stage patch_func2 patch_func func {
  delay_early_ports 38.0 13.0 1 BUFx2_ASAP7_75t_L
  unset_case_analysis [get_ports {test_mode scan_en}]
  if {[catch {repair_design -slew_margin 20 -cap_margin 10 -verbose} message]} {
    puts "patch_func2: design repair stopped: $message"
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  if {[catch {repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose} message]} {
    puts "patch_func2: setup repair stopped: $message"
  }
  if {[catch {repair_hold 5 -setup_margin 25 -max_buffer_percent 2 -verbose} message]} {
    puts "patch_func2: hold repair stopped: $message"
  }
  if {[catch {repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose} message]} {
    puts "patch_func2: setup repair stopped: $message"
  }
  record_figures patch_func2_repaired func
}
