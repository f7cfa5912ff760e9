# Test clock delay and hold repair in the shift mode
#
# The functional SDC cuts hold between clk and pclk, and in test mode the APB domain shifts
# and captures on clk through the test clock mux. Those paths only get their hold check,
# and their buffers, in the shift mode.

source flow/scripts/common.tcl
source flow/scripts/figures.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/repair_hold.tcl
load_stage cts
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
record_figures cts shift

set block [ord::get_db_block]

# mean arrival of the APB flops and of the others, in ps
proc domain_means {corner} {
  set apb {}
  set core {}
  dict for {pin time} [dict get [register_arrivals] clk $corner] {
    if {[regexp {^u_apb\.|u_apb_sync\.} $pin]} {
      lappend apb [clock_ps $time]
    } else {
      lappend core [clock_ps $time]
    }
  }
  return [list [mean $apb] [mean $core]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc fast_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk fast]} {
    return ""
  }
  return [clock_ps [dict get $arrivals clk fast]]
}

# test clock tap
# In test mode clk reaches the mux on the west edge as one more sink of the balanced
# tree, and pclk's tree then comes on top, so the APB flops shift some 200 ps after the
# core flops and every capture path into them misses hold. We move the mux's clock input
# up the tree until the two domains line up, and pad it with buffers if that overshoots.
set mux [[driver_of [$block findNet clk_apb]] getInst]
set clock_input ""
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set gate_driver [driver_of [$iterm getNet]]
  if {$gate_driver eq ""} continue
  set gate [$gate_driver getInst]
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$gate getName]/[[$input getMTerm] getName]"]
    if {[sta::is_clock $pin]} {
      set clock_input $input
    }
  }
}
if {$clock_input eq ""} {
  error "shift_hold: no clk input on the test clock mux"
}
set clock_pin [sta::find_pin "[[$clock_input getInst] getName]/[[$clock_input getMTerm] getName]"]
puts "shift_hold: test clock enters the mux at [get_full_name $clock_pin]"

sta::worst_slack_cmd max
lassign [domain_means fast] apb core
puts [format "shift_hold: APB flops at %.1f ps, core flops at %.1f ps (fast)" $apb $core]
set current [fast_arrival [driver_of [$clock_input getNet]]]
lassign [[$clock_input getInst] getLocation] mux_x mux_y
set candidates {}
foreach net [tree_nets [$block findNet clk]] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set arrival [fast_arrival $driver]
  if {$arrival eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  set distance [to_um [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
  # about 0.15 ps/um of wire at the fast corner
  lappend candidates [list $net $arrival $distance [expr {$apb - $current + $arrival + 0.15 * $distance}]]
}

# A second pass corrects the estimate by what the first one missed.
set bias 0.0
foreach pass {1 2} {
  if {$pass == 2 && abs($apb - $core) < 10} break
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival distance expected
    set score [expr {abs($expected + $bias - $core + 5)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance $expected]
    }
  }
  lassign $best score net arrival distance expected
  if {$net ne [$clock_input getNet]} {
    $clock_input disconnect
    $clock_input connect $net
    puts [format "shift_hold: mux clock moved to %s, driver at %.1f ps, %.1f um away" \
      [$net getName] $arrival $distance]
  }
  estimate_parasitics -placement
  lassign [domain_means fast] apb core
  set bias [expr {$apb - $expected}]
  puts [format "shift_hold: APB flops at %.1f ps, core flops at %.1f ps (fast)" $apb $core]
}

set location [list [to_um $mux_x] [to_um $mux_y]]
set added 0
set step 10.0
while {$apb < $core - 15 && $added < 40} {
  set count [expr {$added == 0 ? 1 : max(1, int(($core - $apb - 10) / $step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $clock_pin] -location $location \
      -buffer_name test_clock_delay_$added
    incr added
  }
  estimate_parasitics -placement
  set before $apb
  lassign [domain_means fast] apb core
  set step [expr {max(5.0, ($apb - $before) / $count)}]
  puts [format "shift_hold: %d delay buffers, APB flops at %.1f ps, core at %.1f ps" $added $apb $core]
}
detailed_placement
estimate_parasitics -placement

# repair
repair_hold 5 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay min -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $flow_dir/reports/shift_hold.rpt
clock_report $flow_dir/reports/clock_shift_hold.rpt
record_figures shift_hold shift

save_stage shift_hold
