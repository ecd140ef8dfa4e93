# Keep-out geometry for the hand-off views

# Find the keep-out as the placement blockage in the die's south-east corner
proc keepout_box {block} {
  set die [$block getDieArea]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $found] != 1} {
    error "expected one placement blockage in the south-east corner, found [llength $found]"
  }
  return [lindex $found 0]
}

# Tell whether a layer lies below M5
# Implant and well layers count as below, and so does V4, whose lower end is on M4.
proc below_m5 {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name is not in the technology"
  }
  set m5 [[$tech findLayer M5] getRoutingLevel]
  switch [$layer getType] {
    ROUTING { return [expr {[$layer getRoutingLevel] < $m5}] }
    CUT {
      set lower [$layer getLowerLayer]
      return [expr {$lower eq "NULL" || [$lower getRoutingLevel] < $m5}]
    }
    default { return 1 }
  }
}

# Tell whether two boxes share area, not just an edge
proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  expr {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1}
}
