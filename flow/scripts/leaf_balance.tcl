# Leaf balance
# Within one gate's subtree the leaves can still differ by 100 ps on routed wires, where a
# tree level sits at a macro's edge or a cluster lies far from its parent. Each leaf buffer's
# registers are compared with the mean of all registers, as the gates' branches are: a late
# leaf takes its input from an earlier net of the same stretch of tree nearby, and an early
# one gets delay buffers in front of it.
proc leaf_table {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set arrivals [dict get [register_arrivals] clk slow]
  set table [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set times {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![register_clock_pin $iterm]} break
      set pin [sta::get_full_name [iterm_pin $iterm]]
      if {[dict exists $arrivals $pin]} {
        lappend times [clock_ps [dict get $arrivals $pin]]
      }
    }
    if {![llength $times] || [llength $times] != $loads} continue
    dict set table [$inst getName] [list [slow_arrival [$inst findITerm A]] [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set all_mean [mean [lmap time [dict values $arrivals] {clock_ps $time}]]
  return [list $table $all_mean]
}

# whether a net lies below a buffer's output, following the drivers up through buffers
proc below_buffer {net buffer} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    if {[$driver getInst] eq $buffer} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc balance_leaves {tolerance report pass} {
  set block [ord::get_db_block]
  lassign [leaf_table] table all_mean
  write_branch_table $report $table $all_mean
  set regions [dict create]

  set late {}
  set early {}
  dict for {leaf row} $table {
    set offset [expr {[lindex $row 2] - $all_mean}]
    if {$offset > $tolerance} {
      lappend late $leaf $offset
    } elseif {$offset < -$tolerance} {
      lappend early $leaf $offset
    }
  }

  foreach {leaf offset} $early {
    set inst [$block findInst $leaf]
    set pin [iterm_pin [$inst findITerm A]]
    lassign [$inst getLocation] leaf_x leaf_y
    set count [expr {max(1, int(-$offset / 12.0))}]
    for {set i 0} {$i < $count} {incr i} {
      set name "branch_delay_leaf${pass}_[$inst getId]_$i"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [to_um $leaf_x] [to_um $leaf_y]] -buffer_name $name -net_name ${name}_net
    }
  }

  # A leaf never takes its input from a leaf's output, nor from any net below its own
  # output: two late leaves did so from each other in R12, and a split leaf from its own
  # output in R13, and left their registers in a loop without a clock.
  set leaf_outputs [dict create]
  foreach leaf [dict keys $table] {
    dict set leaf_outputs [[[$block findInst $leaf] findITerm Y] getNet] getName] 1
  }

  set moved 0
  foreach {leaf offset} $late {
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    lassign [$inst getLocation] leaf_x leaf_y
    set pin_arrival [lindex [dict get $table $leaf] 0]
    set root [region_root [$input getNet]]
    if {![dict exists $regions [$root getName]]} {
      dict set regions [$root getName] [region_candidates $root]
    }
    set want [expr {$pin_arrival - $offset}]
    set best ""
    foreach candidate [dict get $regions [$root getName]] {
      lassign $candidate net arrival x y
      if {[dict exists $leaf_outputs [$net getName]] || [below_buffer $net $inst]} continue
      set distance [to_um [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
      if {$distance > 60} continue
      set score [expr {abs($arrival + 0.2 * $distance - $want)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net]
      }
    }
    if {$best ne "" && [lindex $best 1] ne [$input getNet]} {
      set old_net [$input getNet]
      $input disconnect
      $input connect [lindex $best 1]
      remove_unused_delay $old_net
      incr moved
    }
  }
  puts [format "leaf balance: %d leaves, register mean %.1f ps, %d moved earlier, %d delayed" \
    [dict size $table] $all_mean $moved [expr {[llength $early] / 2}]]
}
