# Port buffers, design repair and detailed placement

source flow/scripts/common.tcl
load_stage global_place
read_sdc constraints/func.sdc
estimate_parasitics -placement

# port buffers
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get theirs
# by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${port}_input
}

# scan_en drives every SE pin, but the functional SDC holds it at 0 and repair_design leaves
# constant nets alone. Release it here so its buffer tree is built for shift.
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage place
