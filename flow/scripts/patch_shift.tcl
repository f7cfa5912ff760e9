# Patch in the shift mode, after the functional mode's
#
# The ECO repairs hold in the functional mode only, and R26's sign-off found shift-mode hold
# misses of up to -39.4 ps at FF (36 endpoints: a bank observe flop to a crossbar scan
# input, APB registers to the configuration's, rst_n to the core's reset synchronizer at SS).
# Slew is repaired here too, with 20% margin, since the ECO's repair on its global route left
# 120 pins over 320 ps at SS after the detailed route (R26), and R29's patches with 10%
# margin still left 36.
#
# This patch comes last because the functional one moves clocks. In R29 it ran first, the
# functional patch then delayed the configuration's response gate, and sign-off found shift
# hold at -51.5 ps from the response registers to the APB read data.
#
# The shift mode's 10 ns period lets hold repair put slow delay cells on any path, and in
# R28, the first trial of this stage, it put 245 ps of them on a functional path from the queue's
# root_running register to a lane gate's enable, which then missed setup in the functional
# mode by 110 ps. Here hold is repaired only on the paths that the functional mode does not
# time: into scan inputs, between the core and the APB registers (on pclk in the functional
# mode, where hold between the clocks is cut), and from the inputs. Paths from the other registers to the
# other data pins and enables keep their hold check in the functional mode and are left to
# its patch; a false path in this session keeps them from the repair.
source flow/scripts/patch.tcl
patch_stage patch_shift patch_func2 shift {
  unset_case_analysis [get_ports test_mode]
  if {[catch {repair_design -slew_margin 20 -cap_margin 10 -verbose} message]} {
    puts "patch_shift: design repair stopped: $message"
  }
  set_case_analysis 1 [get_ports test_mode]
  set core_registers {}
  foreach inst [all_registers] {
    if {![regexp {^u_apb\.|^u_apb_sync\.} [get_full_name $inst]]} {
      lappend core_registers $inst
    }
  }
  set functional_pins {}
  foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical */ENA]] {
    set name [get_full_name $pin]
    if {![string match */SI $name] && ![regexp {^u_apb\.|^u_apb_sync\.} $name]} {
      lappend functional_pins $pin
    }
  }
  puts "patch_shift: hold repair left to the functional patch from [llength $core_registers]\
    registers to [llength $functional_pins] data pins"
  set_false_path -hold -from $core_registers -to $functional_pins
  # The observe flops' gates take test_mode on their enables, and OpenSTA passes no rising
  # edge through a clock gate whose enable is held at 1, so with test_mode held the observe
  # flops were untimed here while sign-off timed them: R28, the first trial of the patch
  # stages, left the bank 3 observe flop's path into a crossbar scan input at -39.9 ps at FF
  # in sign-off. The
  # repair runs with test_mode released, which times both of its values; clk still reaches
  # the APB flops through the test clock mux, since pclk is no clock in this mode.
  unset_case_analysis [get_ports test_mode]
  if {[catch {repair_hold 10 -max_buffer_percent 2 -verbose} message]} {
    puts "patch_shift: hold repair stopped: $message"
  }
  set_case_analysis 1 [get_ports test_mode]
}
