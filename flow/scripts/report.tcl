# Placed timing for one mode: setup at the slow corner, hold at the fast corner

source flow/scripts/common.tcl
load_stage place
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir

# full paths
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/timing_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/timing_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/timing_${mode}_electrical.rpt
check_setup -verbose > $report_dir/timing_${mode}_check_setup.rpt

# summary
# WNS and TNS per corner and check, then the worst path of each clock with its ends.
set summary [open $report_dir/timing_${mode}.summary w]
foreach {check scene delay} {setup slow max hold fast min setup fast max hold slow min} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set worst_paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                     -sort_by_slack]
  set worst [get_property [lindex $worst_paths 0] slack]
  puts $summary [format "%-5s %-5s %-4s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
    $mode $check $scene $worst $total $failing]
}
foreach {check scene delay} {setup slow max hold fast min} {
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                  -sort_by_slack] {
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    lassign $clocks launch capture
    set clock_name [expr {$launch eq $capture ? $capture : "$launch>$capture"}]
    puts $summary [format "%-5s %-5s %-4s clock %-9s slack %8.1f ps  %s -> %s" \
      $mode $check $scene $clock_name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
