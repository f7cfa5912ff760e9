# Netlist and parasitics from a layout database, for checks/power_ratio.py

set ::env(FLOW_DIR) [file dirname $::env(POWER_ODB)]
source flow/scripts/common.tcl
source $platform/liberty_suppressions.tcl
read_lefs
foreach vt $vt_tags {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(POWER_ODB)
source $platform/setRC.tcl
read_sdc constraints/func.sdc

write_verilog $::env(POWER_NETLIST)

# parasitics
# A routed database is extracted. Before routing we fall back on the placement estimate,
# which the script reports as such.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  puts "POWER_PARASITICS extracted"
} else {
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
  puts "POWER_PARASITICS estimated"
}
