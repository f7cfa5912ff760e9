# Observe point candidates: logic whose only loads are SRAM inputs, with the slack at each pin
#
# A cell is unobserved when every load of its output is an SRAM input or another
# unobserved cell, since scan capture never sees it. For each SRAM input pin we count the
# unobserved cells behind it and weight the count by the pin's setup slack, as in the
# timing-aware selection of test points. The report lists one row a pin.

source flow/scripts/common.tcl
load_stage $::env(OBSERVE_STAGE)
read_sdc constraints/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# loads of an instance's outputs, as {kind object} pairs
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend loads [list port ""]
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [list iterm $load]
      }
    }
  }
  return $loads
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# fixed point of the unobserved set, seeded with the drivers of SRAM inputs
set unobserved [dict create]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
        && ![[$iterm getNet] isSpecial] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend macro_pins $iterm
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  set frontier {}
  foreach iterm $macro_pins {
    lappend frontier [driver_inst $iterm]
  }
  dict for {name inst} $unobserved {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend frontier [driver_inst $iterm]
      }
    }
  }
  foreach inst [lsort -unique $frontier] {
    if {$inst eq "" || [dict exists $unobserved [$inst getName]] || [is_register $inst]} continue
    set hidden 1
    foreach load [output_loads $inst] {
      lassign $load kind object
      if {$kind eq "port"} {
        set hidden 0
        break
      }
      set load_inst [$object getInst]
      if {![[$load_inst getMaster] isBlock] && ![dict exists $unobserved [$load_inst getName]]} {
        set hidden 0
        break
      }
    }
    if {$hidden} {
      dict set unobserved [$inst getName] $inst
      set changed 1
    }
  }
}

# unobserved cone behind one pin
proc cone {iterm} {
  global unobserved
  set seen [dict create]
  set queue [list [driver_inst $iterm]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {$inst eq "" || [dict exists $seen [$inst getName]]} continue
    if {![dict exists $unobserved [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [driver_inst $input]
      }
    }
  }
  return [dict size $seen]
}

# Weight of a pin by its setup slack at the slow corner. Pins within 30 ps of failing get
# no point, since the tap's load would cost them slack.
proc slack_weight {slack} {
  if {$slack eq "" || $slack < 30.0} {
    return 0.0
  } elseif {$slack < 100.0} {
    return 0.5
  }
  return 1.0
}

set report [open $flow_dir/reports/observe_candidates.txt w]
puts $report [format "%-36s %-24s %6s %9s %7s" pin net cells slack_ps score]
set total 0
foreach iterm [lsort -command {apply {{a b} {
    string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" \
                   "[[$b getInst] getName]/[[$b getMTerm] getName]"}}} $macro_pins] {
  set cells [cone $iterm]
  if {$cells == 0} continue
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack ne "" && ![string is double $slack]} {
    set slack ""
  }
  set score [expr {$cells * [slack_weight $slack]}]
  incr total $cells
  puts $report [format "%-36s %-24s %6d %9s %7.1f" $pin_name [[$iterm getNet] getName] $cells \
    [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $score]
}
puts $report "unobserved cells: [dict size $unobserved], in cones of SRAM pins: $total (cells counted once a pin)"
close $report
puts "observe: [dict size $unobserved] unobserved cells, $total in the cones of SRAM pins"
