set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# centre lines of the strips
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set east_right [expr {[lindex $outline(u_slice1) 0] + $outline(slice_width)}]
set ::way(north) [expr {($outline(height) - $outline(strip_north) + $core_y1) / 2}]
set ::way(south) [expr {($core_y0 + $outline(strip_south)) / 2}]
set ::way(west) [expr {($core_x0 + $outline(strip_west)) / 2}]
set ::way(arm) [expr {($east_right + $outline(arm)) / 2}]
set ::way(east_right) $east_right
set ::way(strip_west) $outline(strip_west)

# rows by their index from the core's bottom, as x intervals in um
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set ::row_height $row_height
set ::row_y0 $core_y0
array unset ::rows
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([$box yMin] / double($dbu) - $core_y0) / $row_height))}]
  lappend ::rows($index) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

proc in_rows {x y} {
  set index [expr {int(floor(($y - $::row_y0) / $::row_height))}]
  if {![info exists ::rows($index)]} {
    return 0
  }
  foreach span $::rows($index) {
    if {$x >= [lindex $span 0] + 1.0 && $x <= [lindex $span 1] - 2.0} {
      return 1
    }
  }
  return 0
}

proc way_length {points} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc way_point {points distance} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set f [expr {$distance / $step}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}

# the point with rows nearest to a distance along the way, searched in 0.5 um steps
proc row_point {points distance reach} {
  set length [way_length $points]
  for {set offset 0.0} {$offset <= $reach} {set offset [expr {$offset + 0.5}]} {
    foreach d [list [expr {$distance - $offset}] [expr {$distance + $offset}]] {
      if {$d < 0 || $d > $length} {
        continue
      }
      lassign [way_point $points $d] x y
      if {[in_rows $x $y]} {
        return [list $x $y $d]
      }
    }
  }
  return {}
}

# planned way from a start point by a strip (north or south) to a far point, as corner points
proc plan_way {x0 y0 x1 y1 strip} {
  set strip_y $::way($strip)
  if {$x0 > $::way(east_right) && $x1 > $::way(east_right)} {
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
  }
  if {$x1 < $::way(strip_west)} {
    set turn $::way(west)
  } elseif {$x1 > $::way(east_right)} {
    set turn [expr {$strip eq "north" ? $::way(arm) : $x1}]
  } else {
    set turn $x1
  }
  return [list $x0 $y0 $x0 $strip_y $turn $strip_y $turn $y1 $x1 $y1]
}

proc centre_of {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}


proc lreverse_points {points} {
  set reversed {}
  foreach {x y} $points {
    set reversed [linsert $reversed 0 $x $y]
  }
  return $reversed
}

proc nearest_row_point {x y {limit 200.0}} {
  for {set reach 0.5} {$reach <= $limit} {set reach [expr {$reach + 0.5}]} {
    for {set t [expr {-$reach}]} {$t <= $reach} {set t [expr {$t + 0.5}]} {
      foreach {dx dy} [list $t [expr {-$reach}] $t $reach [expr {-$reach}] $t $reach $t] {
        if {[in_rows [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return {}
}
