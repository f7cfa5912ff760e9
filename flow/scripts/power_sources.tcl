# Feed points for sign-off's power.sources: points every 2 um along each M9 strap of a
# bump's supply under the bump's square pad. Bumps stand on a square grid from half a pitch
# in, VDD and VSS alternating as a checkerboard.

read_db $::env(FLOW_DIR)/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set half_size [expr {$::env(BUMP_SIZE) / 2.0}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# M9 straps of each supply
foreach supply {VDD VSS} {
  set straps($supply) {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($supply) [list [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# points under each bump
set bumps 0
foreach supply {VDD VSS} {
  set points($supply) {}
}
for {set column 0} {($column + 0.5) * $pitch < $die_width} {incr column} {
  for {set row 0} {($row + 0.5) * $pitch < $die_height} {incr row} {
    set supply [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {($column + 0.5) * $pitch}]
    set bump_y [expr {($row + 0.5) * $pitch}]
    set found 0
    foreach strap $straps($supply) {
      lassign $strap x_min x_max y_min y_max
      set x [expr {($x_min + $x_max) / 2}]
      if {abs($x - $bump_x) > $half_size || $bump_y < $y_min || $bump_y > $y_max} continue
      for {set y [expr {$bump_y - $half_size + 1}]} {$y < $bump_y + $half_size} {set y [expr {$y + 2}]} {
        lappend points($supply) [format {["M9", %.3f, %.3f]} $x $y]
      }
      incr found
    }
    if {!$found} {
      error "power_sources: no $supply strap under the bump at ($bump_x, $bump_y)"
    }
    incr bumps
  }
}

set out [open $::env(FLOW_DIR)/power_sources.toml w]
puts $out "# Keys of \[power\] in the sign-off configuration, written by flow/scripts/power_sources.tcl"
puts $out "# from the grid in build/flow/pdn.odb: $bumps bumps at a $pitch um pitch."
foreach supply {VDD VSS} {
  puts $out "sources.$supply = \["
  puts $out "  [join $points($supply) ",\n  "],"
  puts $out "\]"
}
close $out
puts "power_sources: $bumps bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
