# Global route and repair on its parasitics

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/branch_balance.tcl
source flow/scripts/leaf_balance.tcl
load_stage shift_hold
set report_dir $flow_dir/reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# delay chains
# The tree builder pads short branches with chains of BUFx16f above the gates, which toggle
# whenever the root gate is open (the clock takes 5.1 of the 8.2 mW of cell power in the
# stream run of R12). A link that drives one pin does not need that drive, and a BUFx4 has a
# third of the area and a quarter of the input capacitance. The balance below makes up the
# delay.
# Only a link whose load stands within 10 um is swapped, since a BUFx4 on a long wire made
# the top of the tree slower in a first run.
set swapped 0
set small_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lassign [[lindex $loads 0] getAvgXY] found load_x load_y
  if {[to_um [expr {abs($x - $load_x) + abs($y - $load_y)}]] <= 10.0} {
    $inst setDoNotTouch 0
    $inst swapMaster $small_buffer
    $inst setDoNotTouch 1
    incr swapped
  }
}
puts "global_route: $swapped delay buffers of the tree to BUFx4"
detailed_placement

# ungated registers
# The swap leaves the registers without a gate of their own late, since nothing below
# balances them (the clk_root group up to 200 ps on R13's routed wires). Their chains are
# trimmed here, on placement estimates and before the global route, because cells removed
# after it left the estimated parasitics inconsistent (EST-0104 in the balance, in the
# first R14 run and a trial). A removed link gains less than it measured, since its wire stays, so the trim
# is repeated once. The tree's marked cells are released meanwhile.
set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked [$inst getName]
  }
}
foreach pass {1 2} {
  estimate_parasitics -placement
  lassign [branch_table u_clock_reset.u_root_gate.u_cell] branches all_mean
  set removed [trim_ungated_chains {clk clk_root} $all_mean]
  detailed_placement
  if {!$removed} break
}
foreach name $marked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# route
# M8 and M9 carry power only. The lower layers are derated more, which leaves the router
# room for pin access on M2 and M3 and lifts the long nets.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
tee -file $report_dir/global_route.txt {
  global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
}
estimate_parasitics -global_routing
record_figures grt_unrepaired func
clock_report $report_dir/clock_global_route_unbalanced.rpt

# clock balance on the routes
# The tree stage balanced on placement estimates, and the routes' detours around the macros
# spread gates and leaves by up to 100 ps again. Gates, then leaves, are balanced once more
# on the global routes' parasitics, with the tree's cells released from repair meanwhile.
# The placer is run once first, since insert_buffer needs its grid.
set tree_cells [clock_tree_cells {clk pclk}]
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
detailed_placement
foreach {pass kind} {4 branches 5 leaves 6 leaves} {
  global_route -start_incremental
  if {$kind eq "branches"} {
    balance_branches u_clock_reset.u_root_gate.u_cell 12.0 \
      $report_dir/clock_branches_$pass.rpt $pass
  } else {
    balance_leaves 15.0 $report_dir/clock_leaves_$pass.rpt $pass
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
# Clock gates stay free: repair_timing stops with ODB-0370 when it buffers the enable of a
# gate marked dont_touch. The supplies of the marked cells are connected at the end of the
# route stage (routed.tcl): a global_connect here left the estimated parasitics in a state
# that repair_design refused (EST-0104, first R13 run).
set tree_cells [clock_tree_cells {clk pclk}]
foreach inst $tree_cells {
  $inst setDoNotTouch [expr {![is_clock_gate $inst]}]
}
clock_report $report_dir/clock_global_route_balanced.rpt
record_figures grt_balanced func

# repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold is left to the ECO on the routed wires. Here it stalled twice on scan inputs whose
# capture flops hang far from their leaf buffers, adding buffers without gain (R06, R10).
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
record_figures grt_legalized func

# Legalizing the repair's cells took back 80 ps of its gain in R12 and R13, since they
# stand where the repair put them only roughly. A second round works on the legal
# placement and changes far fewer cells.
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/global_route_congestion_repaired.rpt
estimate_parasitics -global_routing

check_placement -verbose
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/global_route_func_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/global_route_func_hold.rpt
record_figures global_route func

save_stage global_route
