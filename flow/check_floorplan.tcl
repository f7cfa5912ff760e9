# Holds the floorplan and placed databases and the flow settings to the floorplan targets.
# Run by 'make check-floorplan'. FLOORPLAN_DB and PLACE_DB name other databases.

set flow_dir $::env(FLOW_DIR)
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/floorplan.odb"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$flow_dir/place.odb"}]
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [box_area [$inst getBBox]]}]
}
set utilization [expr {100 * $used / [box_area [$block getCoreArea]]}]
set target $::env(CORE_UTILIZATION)
check utilization [expr {abs($utilization - $target) <= 2}] \
  [format "%.1f%% of the core at the floorplan (target %s +-2)" $utilization $target]

# placed design
read_db $place_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
check aspect [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.05}] \
  [format "core %.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macros]
check macro_count [expr {[llength $macros] == 13}] "[llength $macros] macros"

set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
check macro_orientation [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad ", "] : "R0 or MY"}]

set bad {}
foreach inst $macros {
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    lappend bad "[$inst getName] at y [um [[$inst getBBox] yMin]]"
  }
}
check macro_flush_south [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad ", "] : "every macro on the south core edge"}]

# A macro's pin edge (west for R0, east for MY) must face a channel of at least 10 um.
set bad {}
set count [llength $macros]
for {set index 0} {$index < $count} {incr index} {
  set inst [lindex $macros $index]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set neighbour [expr {$index > 0 ? [[[lindex $macros $index-1] getBBox] xMax] : [$core xMin]}]
    set channel [um [expr {[$box xMin] - $neighbour}]]
  } else {
    set neighbour [expr {$index < $count - 1 ? [[[lindex $macros $index+1] getBBox] xMin] : [$core xMax]}]
    set channel [um [expr {$neighbour - [$box xMax]}]]
  }
  if {$channel < 10} {
    lappend bad [format "%s faces %.1f um" [$inst getName] $channel]
  }
}
check macro_pin_channel [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad ", "] : "every pin edge faces a channel"}]

# keep-outs: a hard blockage in each gap between macro backs, no row within the halo
set bad {}
set blockages [$block getBlockages]
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  if {[$left getOrient] ne "R0" || [$right getOrient] ne "MY"} continue
  set x_min [[$left getBBox] xMax]
  set x_max [[$right getBBox] xMin]
  if {$x_max <= $x_min} continue
  set covered 0
  foreach blockage $blockages {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x_min && [$box xMax] >= $x_max
        && [$box yMin] <= [$core yMin]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bad "[$left getName] | [$right getName]"
  }
}
check back_gap_blockage [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "open: [join $bad ", "]" : "every gap between macro backs blocked"}]

set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set bad 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr bad
    }
  }
}
check macro_halo [expr {$bad == 0}] "$bad rows within $::env(MACRO_HALO) um of a macro"

# pin sides
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set queue_east 0
set centre_end [$core xMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set queue_east [[$inst getBBox] xMax]
  }
}
foreach inst $macros {
  set x [[$inst getBBox] xMin]
  if {$x > $queue_east && $x < $centre_end} {
    set centre_end $x
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set actual [side $bterm]
  switch -regexp $name {
    {^(clk|rst_n)$} { set wanted north }
    {^(s_axis_|ev_)} { set wanted north }
    {^res_} { set wanted south }
    default { set wanted west }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$actual ne $wanted} {
    lappend bad "$name $actual"
  } elseif {[regexp {^(clk|rst_n)$} $name] && abs($x - $middle) > 0.05 * [$die dx]} {
    lappend bad "$name off the middle"
  } elseif {[regexp {^res_} $name] && ($x < $queue_east || $x > $centre_end)} {
    lappend bad "$name outside the centre channel"
  }
}
check pin_sides [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "every port group on its edge"}]

# routing layers
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set max_signal [lsearch $layers $::env(MAX_ROUTING_LAYER)]
check routing_settings [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(POWER_LAYERS) eq "M8 M9"}] \
  "signals $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), power only on $::env(POWER_LAYERS)"

set bad {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layers [[$box getTechLayer] getName]] > $max_signal} {
        lappend bad [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [lsearch $layers [[$box getTechLayer] getName]] > $max_signal} {
        lappend bad [$net getName]
      }
    }
  }
}
set power_layers {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set power_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check signal_layers [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "above $::env(MAX_ROUTING_LAYER): [join [lrange $bad 0 9] ", "]" : "no signal pin or wire above $::env(MAX_ROUTING_LAYER)"}]
check power_layers [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9]}] \
  "supply straps on [lsort [dict keys $power_layers]]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
