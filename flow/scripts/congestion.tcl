# Utilization and a global-route estimate of congestion on the placed design

source flow/scripts/common.tcl
load_stage place

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# utilization
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}

# global route
# Routing stops at the estimate: congestion is allowed, so the report shows where it is.
# tee takes its command without substitution, so the command is built as a list.
tee -file $report_dir/global_route.log -quiet [list global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion_markers.rpt]

set summary [open $report_dir/congestion.txt w]
puts $summary [format "core %.1f um2, %d cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cells by Vt: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $flavours L] \
  [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
set route_log [open $report_dir/global_route.log]
set in_table 0
foreach line [split [read $route_log] "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  }
  if {$in_table && $line ne ""} {
    puts $summary $line
  }
  if {$in_table && [string match "Total*" [string trim $line]]} {
    set in_table 0
  }
}
close $route_log
close $summary
