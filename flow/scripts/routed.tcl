# Supply connections and route guides, shared by the route and ECO stages

# supplies
# global_connect skips cells marked dont_touch (ODB-0383), and the delay buffers that the
# global route stage puts into the marked tree came to the route stage without supplies
# (274 cells in R12). Marked cells are released while their supply pins are connected.
proc connect_supplies {block} {
  set marked {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend marked $inst
    }
  }
  global_connect
  foreach inst $marked {
    $inst setDoNotTouch 1
  }
  return [llength $marked]
}

# guides
# Detailed routing rewrites the guides in the database as it goes, and what it leaves is no
# longer a guide that a second detailed route can start from: R12's ECO read them back and
# stopped with a segmentation fault after thousands of "pin not visited" and
# "checkConnectivity break" messages on nets that it had not touched. The route stage
# therefore writes the global router's guides to a file before it routes, and the ECO puts
# them back before its incremental global route.

# One line a net: a Tcl list of the net's name and its guides, each as
# {layer via_layer xmin ymin xmax ymax congested jumper connected_to_term}.
proc write_route_guides {block file_name} {
  set channel [open $file_name w]
  set count 0
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? "-" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      puts $channel [list [$net getName] $guides]
      incr count [llength $guides]
    }
  }
  close $channel
  return $count
}

# Every guide in the database is replaced by the file's. A net named in the file that is
# not in the database, or a layer that the technology does not have, stops the stage.
proc read_route_guides {block file_name} {
  set tech [[ord::get_db] getTech]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set channel [open $file_name r]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name guides
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $channel
      error "guides: net $name of $file_name is not in the database"
    }
    foreach guide $guides {
      lassign $guide layer_name via_name x0 y0 x1 y1 congested jumper connected
      set layer [$tech findLayer $layer_name]
      set via [expr {$via_name eq "-" ? "NULL" : [$tech findLayer $via_name]}]
      if {$layer eq "NULL" || $via eq "NULL" && $via_name ne "-"} {
        close $channel
        error "guides: unknown layer in $file_name: $guide"
      }
      set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $connected
      incr count
    }
  }
  close $channel
  return $count
}
