# Timing-driven global placement

source flow/scripts/common.tcl
load_stage scan
read_sdc constraints/func.sdc

# cells first, then pins by connectivity, then cells again with the pins in place
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers M4 -ver_layers M5
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global_place
