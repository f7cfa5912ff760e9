# Patch in the functional mode, on the ECO's routed database
#
# Port registers first: R27's ECO left 7 of them 41 to 51 ps before the mean at FF, and
# 60 more within 4 ps of the 44.4 ps window, while at SS all lay within 49 ps of the mean,
# most within 10 ps. On the extracted wires, the port registers that FF finds more than
# 38 ps early get a delay buffer in front of them, leaf by leaf, if one buffer's 17 ps at SS
# keeps them within 30 ps of the mean there. Then setup and hold of the functional mode:
# setup, hold, setup and hold again. The margins leave room for the route that follows:
# the route moved hold by about 2 ps in R29 and R31, and a 10 ps hold margin gave 681
# endpoints to the hold repair in R31, each buffer a changed net, so hold is repaired to 5 ps.
source flow/scripts/patch.tcl

patch_stage patch_func eco func {
  buffer_late_enables 5.0 BUFx4_ASAP7_75t_L
  # A delayed gate's registers may come up to 25 ps after the mean at SS, so that one
  # BUFx2's 17 ps keeps them inside the 44.4 ps window: the queue's head gate, whose enable
  # still missed by 3.8 ps with its buffer in R31, has its registers 21.5 ps late.
  if {[catch {delay_gates_for_enables 5.0 20.0 25.0 BUFx2_ASAP7_75t_L} message]} {
    puts "patch_func: gate delay stopped: $message"
  }
  delay_early_ports 38.0 13.0 2 BUFx2_ASAP7_75t_L
  report_port_registers patch_func_ports
  unset_case_analysis [get_ports {test_mode scan_en}]
  if {[catch {repair_design -slew_margin 20 -cap_margin 10 -verbose} message]} {
    puts "patch_func: design repair stopped: $message"
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # In the first trial the first setup repair stopped with GRT-0703 (no route segment at a
  # pin) on the incremental global route, and the next one ran through, so a stopped repair
  # is started once more.
  foreach attempt {1 2} {
    if {![catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose} message]} break
    puts "patch_func: setup repair stopped: $message"
  }
  if {[catch {repair_hold 5 -max_buffer_percent 2 -verbose} message]} {
    puts "patch_func: hold repair stopped: $message"
  }
  if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose} message]} {
    puts "patch_func: setup repair stopped: $message"
  }
  # R27's ECO went from +6.6 to -20.0 ps of hold with its last setup repair, so hold is
  # repaired once more; hold repair keeps the setup slack that it finds.
  if {[catch {repair_hold 5 -max_buffer_percent 2 -verbose} message]} {
    puts "patch_func: hold repair stopped: $message"
  }
  record_figures patch_func_repaired func
}
