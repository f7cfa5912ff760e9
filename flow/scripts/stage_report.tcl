# Timing figures of one stage in one mode

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
source flow/scripts/clock_report.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set report_dir $flow_dir/reports

if {$stage eq "final"} {
  read_libraries
  read_db $flow_dir/final/final.odb
  setup_design
} else {
  load_stage $stage
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
switch $stage {
  global_route {
    estimate_parasitics -global_routing
  }
  route -
  eco -
  patch_func -
  patch_func2 -
  patch_shift {
    # Extracted parasitics count only once they come back as SPEF for each corner.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/${stage}_$mode.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $flow_dir/${stage}_$mode.spef
    }
  }
  final {
    foreach corner {slow fast} {
      read_spef -corner $corner $flow_dir/final/final.spef
    }
  }
  default {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_${mode}_hold.rpt
record_figures $stage $mode 1
clock_report $report_dir/clock_${stage}_$mode.rpt

if {$stage eq "final"} {
  write_sdc $flow_dir/final/final_$mode.sdc
}
