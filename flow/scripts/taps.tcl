# Well taps and end caps

source flow/scripts/common.tcl
load_stage pdn 0

# The tap doubles as end cap, so every row segment beside a macro starts and ends on a tap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
global_connect

save_stage taps
