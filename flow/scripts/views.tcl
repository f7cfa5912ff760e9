# Liberty view of the block for one corner
#
# One corner per session: with several loaded, the fast view takes the slow corner's
# clock-to-output. The SDC is read without set_driving_cell, which the timing model would
# otherwise count into every arc.

source flow/scripts/common.tcl
set corner $::env(CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set final_dir $flow_dir/final

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt $vt_tags {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $final_dir/final.odb

set sdc_in [open constraints/func.sdc]
set sdc_out [open $final_dir/views_func.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $final_dir/views_func.sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/final.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $final_dir/$::env(DESIGN_NAME)_$corner.lib
