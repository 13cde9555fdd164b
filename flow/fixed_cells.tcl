# FIXED CELLS
# Cells that the flow places by hand (the clock mux, the dividing and unit
# clock gates with their drivers, the trunk buffers, the phase counter and the
# forwarded-clock drivers) stand FIRM on the site grid of the row nearest to
# the point asked for, among the rows that hold its x, clear of each other:
# one that would overlap an earlier one in its row moves east past it. The
# stage sets block, dbu, core and site_width first.
set fixed_spans {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# The row nearest to y among those that hold x: a point in a macro or a
# channel moves to the closest row beside it.
proc row_at {x y} {
  global block dbu
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax]} {
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 50 "no row at x = $x um"
  }
  return $best
}

# Places INST at (x, y) in um as above and returns the x of its east edge.
proc fix_cell {inst x y} {
  global dbu core site_width fixed_spans
  set row [row_at $x $y]
  set row_y [lindex [$row getOrigin] 1]
  set x0 [um [$core xMin]]
  set x [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
  set width [um [[$inst getMaster] getWidth]]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $fixed_spans {
      lassign $span span_y span_x0 span_x1 span_name
      if {$span_name ne [$inst getName] && $span_y == $row_y && $x < $span_x1 - 1e-6 && $x + $width > $span_x0 + 1e-6} {
        set x $span_x1
        set moved 1
      }
    }
  }
  lappend fixed_spans [list $row_y $x [expr {$x + $width}] [$inst getName]]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $dbu)}] $row_y
  $inst setPlacementStatus FIRM
  return [expr {$x + $width}]
}

# The standard cells that an earlier stage fixed keep their places.
proc hold_fixed_cells {} {
  global block fixed_spans
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fixed_spans [list [$box yMin] [um [$box xMin]] [um [$box xMax]] [$inst getName]]
    }
  }
}
