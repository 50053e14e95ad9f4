# Geometry of the layout checks

# Convert a box to microns
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
}

# Tell whether two boxes in microns overlap
proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Find the edge that most of a macro's signal pins lie on
proc pin_side {inst} {
  set low 0
  set high 0
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set y [expr {[[$iterm getBBox] yMin] / 1000.0}]
    if {$y - $y1 < $y2 - $y} {
      incr low
    } else {
      incr high
    }
  }
  return [expr {$low > $high ? "south" : "north"}]
}
