# Hold repair with the kit's delay cells
#
# The xp67 cells stay out of every other repair, since they are weak drivers. HB4xp67 gives
# about 40 ps at the fast corner against 19 ps for BUFx2 in a similar area, and with it a
# repair of R17's tree needed 1,928 cells instead of 2,799.

proc repair_hold {margin args} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  set failed [catch {repair_timing -hold -hold_margin $margin {*}$args} message]
  set_dont_use $delay_cells
  if {$failed} {
    error $message
  }
}
