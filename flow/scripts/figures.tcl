# Per-stage figures: setup at slow, hold at fast, cell area

proc slack_figures {delay scene} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  return [list [get_property [lindex $worst 0] slack] $total $failing]
}

proc cell_area {} {
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    incr cells
  }
  return [list $area $cells]
}

# Stage scripts print their figures to the log, stage_report.tcl keeps them in a file.
proc record_figures {stage mode {keep 0}} {
  global flow_dir
  lassign [slack_figures max slow] setup_wns setup_tns setup_failing
  lassign [slack_figures min fast] hold_wns hold_tns hold_failing
  lassign [cell_area] area cells
  set line [format "%-12s %-5s setup WNS %7.1f TNS %10.1f (%d)  hold WNS %7.1f TNS %8.1f (%d)  cells %d, %.0f um2" \
    $stage $mode $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $cells $area]
  puts $line
  if {$keep} {
    file mkdir $flow_dir/reports/figures
    set out [open $flow_dir/reports/figures/${stage}_$mode.txt w]
    puts $out $line
    close $out
  }
}
