# Timing-driven global placement

source flow/scripts/common.tcl
load_stage scan
read_sdc constraints/func.sdc

# cells around the fixed north pins, then the other pins by connectivity, then cells again
global_placement -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers M4 -ver_layers M5
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global_place
