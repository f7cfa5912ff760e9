# Typical-corner power of one run's activity, for checks/power_ratio.py

set platform $::env(FLOW_HOME)/platforms/asap7
# The kit's typical views repeat a harmless timing-group warning thousands of times.
suppress_msg 1212

# libraries
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# design
read_verilog $::env(POWER_NETLIST)
link_design kenilworth_mor
read_sdc constraints/func.sdc
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

report_activity_annotation > $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)
