# Supply connections, shared by the route and ECO stages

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
