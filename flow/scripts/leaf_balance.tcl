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

# Buffers on the trunk of an ungated group, from the top down to where its registers part
proc ungated_trunk {net} {
  set total [llength [branch_registers $net]]
  set links {}
  while {$total} {
    set next ""
    set parted 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[register_clock_pin $iterm]} {
        set parted 1
        break
      }
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set below [llength [branch_registers [[$inst findITerm Y] getNet]]]
      if {$below == $total} {
        set next $inst
      } elseif {$below > 0} {
        set parted 1
      }
    }
    if {$parted || $next eq ""} break
    lappend links $next
    set net [[$next findITerm Y] getNet]
  }
  return $links
}

# late arrival of the clock at a pin of the tree, at the slow corner
proc tree_arrival {iterm} {
  set vertex [lindex [[iterm_pin $iterm] vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [clock_ps [$path arrival]]
}

# Registers with no gate of their own
# The skids' registers hang on clk, and a few busy and slot flags on the root gate's output
# (clk_root) with no unit gate. Their links of the delay chains were timed as BUFx16f at the
# tree stage, and the swap to BUFx4 left four of the clk_root group about 200 ps late on
# routed wires (R13). Each stretch of tree below the group's net that clocks some of the
# group is compared with the mean of all registers, and single-load links above every
# register of that stretch are taken out from the top, each measured on its own, until the
# stretch is within half a link of the mean. Every offset is measured before any link goes,
# since timing does not see a removed link until the next parasitics estimate.
proc trim_ungated_chains {net_names all_mean} {
  set block [ord::get_db_block]
  set arrivals [dict get [register_arrivals] clk slow]
  set stretches {}
  foreach net_name $net_names {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set top [$iterm getInst]
      if {![string match BUF* [[$top getMaster] getName]]} continue
      set times {}
      foreach pin [branch_registers [[$top findITerm Y] getNet]] {
        if {[dict exists $arrivals $pin]} {
          lappend times [clock_ps [dict get $arrivals $pin]]
        }
      }
      if {![llength $times]} continue
      set links {}
      foreach buffer [concat [list $top] [ungated_trunk [[$top findITerm Y] getNet]]] {
        set loads 0
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        if {$loads != 1} continue
        set input_arrival [tree_arrival [$buffer findITerm A]]
        set output_arrival [tree_arrival [$buffer findITerm Y]]
        if {$input_arrival eq "" || $output_arrival eq ""} continue
        lappend links $buffer [expr {$output_arrival - $input_arrival}]
      }
      lappend stretches [$top getName] [expr {[mean $times] - $all_mean}] [llength $times] $links
    }
  }

  set total 0
  foreach {top late count links} $stretches {
    set removed 0
    set taken 0.0
    foreach {buffer delay} $links {
      if {$taken + $delay / 2.0 > $late} break
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      set moved {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend moved $iterm
        }
      }
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      set taken [expr {$taken + $delay}]
      incr removed
    }
    puts [format "ungated registers below %s: %d at %+.1f ps from the mean, %d links\
      (%.1f ps) taken out" $top $count $late $removed $taken]
    incr total $removed
  }
  return $total
}
