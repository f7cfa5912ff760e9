# Balance of the gated branches of the clock tree
#
# The tree builder balances a clock gate's subtree against the others only roughly. Here
# each gate's registers are compared with the mean of all registers at the slow corner.
# A late branch moves its gate's clock input to an earlier net of the tree nearby, and an
# early one gets delay buffers in front of its gate.

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# register clock pins below a net, through buffers and inverters but not through gates
proc branch_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [sta::get_full_name [iterm_pin $iterm]]
      }
    }
  }
  return $registers
}

# nets of the tree below a net, up to the next clock gates
proc tree_nets_below {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The top net of the stretch of tree that a net belongs to: up through buffers and
# inverters to the output of a clock gate or a port.
proc region_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

proc slow_arrival {iterm} {
  set arrivals [::clock_arrival::at_vertex [lindex [[iterm_pin $iterm] vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [clock_ps [dict get $arrivals clk slow]]
}

# {gate {clock_pin_arrival registers mean min max}} at the slow corner, and the mean of all
proc branch_table {root_gate_name} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set arrivals [dict get [register_arrivals] clk slow]
  set table [dict create]
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [$inst getName] eq $root_gate_name} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set times {}
    foreach pin [branch_registers [$output getNet]] {
      if {[dict exists $arrivals $pin]} {
        lappend times [clock_ps [dict get $arrivals $pin]]
      }
    }
    if {![llength $times]} continue
    dict set table [$inst getName] [list [slow_arrival [$inst findITerm CLK]] [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set all_mean [mean [lmap time [dict values $arrivals] {clock_ps $time}]]
  return [list $table $all_mean]
}

# the same row for the registers that hang on a net with no gate in front of them
proc ungated_rows {net_names} {
  sta::worst_slack_cmd max
  set arrivals [dict get [register_arrivals] clk slow]
  set rows [dict create]
  foreach name $net_names {
    set times {}
    foreach pin [branch_registers [[ord::get_db_block] findNet $name]] {
      if {[dict exists $arrivals $pin]} {
        lappend times [clock_ps [dict get $arrivals $pin]]
      }
    }
    if {[llength $times]} {
      dict set rows "($name)" [list 0.0 [llength $times] [mean $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $rows
}

proc write_branch_table {path table all_mean} {
  set out [open $path w]
  puts $out [format "register mean %.1f ps at slow" $all_mean]
  puts $out [format "%-52s %8s %6s %8s %8s %8s %8s" gate clk_pin regs mean min max offset]
  foreach gate [lsort [dict keys $table]] {
    lassign [dict get $table $gate] pin_arrival count branch_mean low high
    puts $out [format "%-52s %8.1f %6d %8.1f %8.1f %8.1f %8.1f" $gate $pin_arrival $count \
      $branch_mean $low $high [expr {$branch_mean - $all_mean}]]
  }
  close $out
}

# Delay buffers of an earlier pass that now drive nothing are taken out again.
proc remove_unused_delay {net} {
  while {[string match branch_delay_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# nets of one stretch of tree, with each driver's arrival and place
proc region_candidates {root} {
  set candidates {}
  foreach net [tree_nets_below $root] {
    set driver [driver_iterm $net]
    if {$driver eq "" || [is_clock_gate [$driver getInst]]} continue
    if {[string match branch_delay_* [$net getName]]} continue
    set arrival [slow_arrival $driver]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival {*}[[$driver getInst] getLocation]]
  }
  return $candidates
}

# One pass over the gates whose branch misses the mean by more than the tolerance.
proc balance_branches {root_gate_name tolerance report pass} {
  set block [ord::get_db_block]
  lassign [branch_table $root_gate_name] table all_mean
  write_branch_table $report $table $all_mean

  # candidate taps, found once for each stretch of the tree
  set regions [dict create]

  # The buffers go in first: insert_buffer refuses to start while nets that were
  # reconnected by hand still wait for their parasitics (EST-0104).
  set late {}
  set early {}
  dict for {gate row} $table {
    set offset [expr {[lindex $row 2] - $all_mean}]
    if {$offset > $tolerance} {
      lappend late $gate $offset
    } elseif {$offset < -$tolerance} {
      lappend early $gate $offset
    }
  }

  # early: about 12 ps a buffer at the slow corner
  # The delay goes below the gate, where it switches only while the gate is open, and the
  # gate's clock pin and so its enable's timing stay as they were. Above the gates, the
  # chains ran on every cycle of the stream run, in which the lanes are shut (R20).
  foreach {gate offset} $early {
    set inst [$block findInst $gate]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    set count [expr {max(1, int(-$offset / 12.0))}]
    for {set i 0} {$i < $count} {incr i} {
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [iterm_pin $iterm]
        }
      }
      # The first link drives the gate's subtree: a BUFx2 there took 45 ps for 12 fF at SS
      # against the 12 ps counted, and the register mean rose about 40 ps (R21). Later links
      # go in above it and drive one BUFx2 each.
      set master [expr {$i == 0 ? "BUFx8_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      set name "branch_delay_${pass}_[string map {. _ / _} $gate]_$i"
      insert_buffer -buffer_cell $master -load_pins $loads \
        -location [list [to_um $gate_x] [to_um $gate_y]] -buffer_name $name -net_name ${name}_net
    }
  }

  # late: an earlier net within 60 um, at about 0.2 ps/um of new wire
  set moved 0
  foreach {gate offset} $late {
    set inst [$block findInst $gate]
    set clock_input [$inst findITerm CLK]
    lassign [$inst getLocation] gate_x gate_y
    set pin_arrival [lindex [dict get $table $gate] 0]

    # Only nets above the gate in the same stretch of tree qualify, so no gate ends up
    # behind another gate or inside its own branch.
    set root [region_root [$clock_input getNet]]
    if {![dict exists $regions [$root getName]]} {
      dict set regions [$root getName] [region_candidates $root]
    }
    set want [expr {$pin_arrival - $offset}]
    set best ""
    foreach candidate [dict get $regions [$root getName]] {
      lassign $candidate net arrival x y
      set distance [to_um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {$distance > 60} continue
      set score [expr {abs($arrival + 0.2 * $distance - $want)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net]
      }
    }
    if {$best ne "" && [lindex $best 1] ne [$clock_input getNet]} {
      set old_net [$clock_input getNet]
      $clock_input disconnect
      $clock_input connect [lindex $best 1]
      remove_unused_delay $old_net
      incr moved
    }
  }
  set delayed [expr {[llength $early] / 2}]
  puts [format "branch balance: %d gates, register mean %.1f ps, %d moved earlier, %d delayed" \
    [dict size $table] $all_mean $moved $delayed]
}

# Gates whose registers are not clocked in this mode, such as the test-only observe gates,
# get a long delay chain from the tree builder, which sees no sinks behind them. The chain
# is taken out and the gate hangs on the net where the chain began.
proc untimed_gates {root_gate_name} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set arrivals [dict get [register_arrivals] clk slow]
  set gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [$inst getName] eq $root_gate_name} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set registers [branch_registers [$output getNet]]
    if {![llength $registers]} continue
    set timed 0
    foreach pin $registers {
      if {[dict exists $arrivals $pin]} {
        set timed 1
        break
      }
    }
    if {!$timed} {
      lappend gates $inst
    }
  }
  return $gates
}

# A chain can be shared by several shut gates (the queue's and bank 0's observe gates in
# R17), so a link goes as long as every load below it is one of them.
proc strip_untimed_chain {iterm gate_names} {
  set net [$iterm getNet]
  set removed 0
  while {1} {
    set loads {}
    set shared 0
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      if {[[$other getInst] getName] ni $gate_names} {
        set shared 1
        break
      }
      lappend loads $other
    }
    set driver [driver_iterm $net]
    if {$shared || $driver eq "" \
        || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    foreach load $loads {
      $load disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    foreach load $loads {
      $load connect $input_net
    }
    set net $input_net
    incr removed
  }
  return $removed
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
# (clk_root) with no unit gate, below chains of delay buffers that the tree builder put in
# to match the gated branches. Each stretch of tree below the group's net that clocks some
# of the group is compared with the mean of all registers, and single-load links above
# every register of that stretch are taken out from the top, each measured on its own,
# until the stretch is within half a link of the mean. Every offset is measured before any
# link goes, since timing does not see a removed link until the next parasitics estimate.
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

# Leaf nets
# The tree builder stops splitting a small gated net once a region holds few enough sinks,
# however far apart they are, and legalization pushes leaf buffers that it dropped on a
# macro out to the macro's edge. Both leave leaf wires of 100 to 400 um (R11). Each leaf
# is cut into clusters no wider than max_span. A leaf that stays one cluster gets its
# buffer moved to the cluster's centre, and a wider one gets a new buffer for every
# cluster, so that all of its registers stay one buffer apart from the gate.
proc register_clock_pin {iterm} {
  return [expr {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# clusters of {iterm x y}, cut along x and then along y
proc leaf_clusters {sinks max_span max_sinks} {
  set clusters {}
  set column {}
  set column_start ""
  foreach sink [lsort -real -index 1 $sinks] {
    if {$column_start ne "" && [lindex $sink 1] - $column_start > $max_span} {
      lappend clusters {*}[cut_column $column $max_span $max_sinks]
      set column {}
    }
    if {![llength $column]} {
      set column_start [lindex $sink 1]
    }
    lappend column $sink
  }
  if {[llength $column]} {
    lappend clusters {*}[cut_column $column $max_span $max_sinks]
  }
  return $clusters
}

proc cut_column {column max_span max_sinks} {
  set clusters {}
  set cluster {}
  set start ""
  foreach sink [lsort -real -index 2 $column] {
    if {[llength $cluster] && ([lindex $sink 2] - $start > $max_span
                               || [llength $cluster] >= $max_sinks)} {
      lappend clusters $cluster
      set cluster {}
    }
    if {![llength $cluster]} {
      set start [lindex $sink 2]
    }
    lappend cluster $sink
  }
  if {[llength $cluster]} {
    lappend clusters $cluster
  }
  return $clusters
}

proc centre {cluster} {
  set x 0.0
  set y 0.0
  foreach sink $cluster {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
}

proc repair_leaves {max_span max_sinks buffer_master} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set registers 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [to_um $x] [to_um $y]]
      incr registers [register_clock_pin $iterm]
      incr gates [expr {[is_clock_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"}]
    }
    # A leaf of clock gates alone is split too. The builder hung the 43 crossbar group gates
    # on one BUFx8 over 103 fF of wire (R32), whose 348 ps at their clock pins broke the slew
    # limit and made their registers up to 86 ps late.
    if {($registers && $registers == [llength $sinks]) || ($gates && $gates == [llength $sinks])} {
      lappend leaves [list $net $driver $sinks]
    }
  }

  set moved 0
  set split 0
  set added 0
  set moves {}
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set clusters [leaf_clusters $sinks $max_span $max_sinks]
    set driver_inst [$driver getInst]
    if {[llength $clusters] == 1} {
      if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
      lassign [centre [lindex $clusters 0]] x y
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs([to_um $driver_x] - $x) + abs([to_um $driver_y] - $y) > $max_span / 2.0} {
        lappend moves $driver_inst $x $y
      }
      continue
    }
    incr split
    set index 0
    foreach cluster $clusters {
      lassign [centre $cluster] x y
      set name "leaf_[$net getId]_$index"
      set pins [lmap sink $cluster {iterm_pin [lindex $sink 0]}]
      insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      incr index
      incr added
    }
  }

  # Moves come after the insertions, which need every net's parasitics up to date.
  foreach {inst x y} $moves {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[to_dbu $x] - $width / 2}] [to_dbu $y]
    incr moved
  }
  puts "leaves: [llength $leaves] leaf nets, $moved buffers moved to their registers,\
    $split split into $added clusters"
}

# Buffers, inverters and gates of the clock trees below the given ports
proc clock_tree_cells {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set queue [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through [regexp {^(BUF|INV|HB)} $master]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set through 1
      }
      if {!$through || [dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

# Clock buffers that reach no sink
# Moving a late gate to an earlier net, and taking the chains of shut gates out, can leave
# buffers of the tree that drive nothing or only the tree builder's dummy loads, and they
# switch with the clock all the same (R20: 15 leaf buffers and 17 delay buffers under the
# root gate, 5 on clk). Such a buffer goes with its dummy loads, and so does its driver in
# turn once it is left without loads. Every removal starts the walk again, because a dummy
# load destroyed with one buffer can come up later in the same list (the assertion
# '__n < this->size()' of the R21 trials).
proc remove_dead_clock_cells {ports} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [clock_tree_cells $ports] {
      if {[is_clock_gate $inst]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      set dummies {}
      set live 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_output [$load findITerm Y]
        if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]
            && ($load_output eq "NULL" || [$load_output getNet] eq "NULL")} {
          lappend dummies $load
        } else {
          set live 1
          break
        }
      }
      if {$live} continue
      foreach dead [concat $dummies [list $inst]] {
        $dead setDoNotTouch 0
        odb::dbInst_destroy $dead
      }
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

# Delay below the gates
# A chain that delays one gate only does the same job below it, where it switches only
# while the gate is open. Above a lane's gates, it switched on every cycle of the stream run,
# in which every lane is idle. The gate's clock pin then comes earlier by the chain's delay,
# which its enable must afford: a chain moves only where the enable's setup slack at the slow
# corner stays above min_slack after the move. The chain's first link takes the gate's output,
# and the gate's loads go to the last link.
proc move_delay_below_gates {root_gate_name min_slack} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set moved 0
  set links_moved 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [$inst getName] eq $root_gate_name} continue
    set output [[$inst findITerm GCLK] getNet]
    set clock_input [$inst findITerm CLK]
    if {$output eq "NULL" || [$clock_input getNet] eq "NULL"} continue
    set links {}
    set net [$clock_input getNet]
    while {1} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [driver_iterm $net]
      if {$loads != 1 || $driver eq ""
          || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set links [linsert $links 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $links]} continue
    set top $net
    set first [lindex $links 0]
    set last_net [[[lindex $links end] findITerm Y] getNet]
    set top_arrival [slow_arrival [$first findITerm A]]
    set pin_arrival [slow_arrival $clock_input]
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$top_arrival eq "" || $pin_arrival eq "" || $slack eq ""
        || $slack - ($pin_arrival - $top_arrival) < $min_slack} {
      incr kept
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $last_net
    }
    $clock_input disconnect
    $clock_input connect $top
    [$first findITerm A] disconnect
    [$first findITerm A] connect $output
    incr moved
    incr links_moved [llength $links]
  }
  return [list $moved $links_moved $kept]
}
