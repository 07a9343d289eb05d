# Repeaters in the strips for the slices' long runs
# A top-level wire between a slice pin on the vertical channel and a cell beyond the channels runs 200 to 450 um.
# In a channel full of such wires a run gathers about 0.25 fF/um, mostly coupling: 199 um on M4 reached 329 ps of
# slew at SS against the 320 ps limit, and 300 to 400 um reached 0.8 to 1.3 ns (acc_21). The channels are plain,
# so a run can be cut only where it passes a strip. Three groups are sent along strips and cut there:
# - the results of slice 1 (top quarter of the west edge): up the vertical channel, west along the north strip,
#   down the west strip to the port cell;
# - the results of slice 3 (bottom quarter of the west edge): down the vertical channel, west along the south
#   strip, up the west strip;
# - slice 2's punt, readback and table runs to cells of the top region: down the vertical channel, east along
#   the south strip, north into the top region. Its descriptors keep the horizontal channel to the notch's
#   south face, whose strip has no room for them beside the side buses.
# Each two-pin net of these groups whose way is 200 um or more gets ceil(way / 170 um) - 1 BUFx12f, each at its
# share of the way, moved along the way to the nearest point with rows where that share falls in a channel. Slice
# 2's runs whose way by the south strip is more than twice as long as by the horizontal channel keep the channel.
# Every piece stays dont_touch, as port_cells.tcl left the run.
set repeater_min_run 200.0
set repeater_max_piece 170.0
set repeater_master BUFx12f_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $repeater_master]
if {$master eq "NULL"} {
  error "strip repeaters: no master $repeater_master"
}
set fence [lindex [[$block findRegion top_region] getBoundaries] 0]
set ::strip_rows [list \
  [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] $outline(strip_south)] \
  [list [expr {[$core xMin] / double($dbu)}] [expr {$outline(height) - $outline(strip_north)}] \
    [expr {$outline(arm)}] [expr {[$core yMax] / double($dbu)}]] \
  [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    $outline(strip_west) [expr {[$core yMax] / double($dbu)}]] \
  [list [expr {[$fence xMin] / double($dbu)}] [expr {[$fence yMin] / double($dbu)}] \
    [expr {[$fence xMax] / double($dbu)}] [expr {[$fence yMax] / double($dbu)}]]]

# centre lines of the channels and strips
lassign $outline(channel_x) channel_west channel_east
set way_x [expr {($channel_west + $channel_east) / 2}]
set way_channel_y [expr {([lindex $outline(channel_y) 0] + [lindex $outline(channel_y) 1]) / 2}]
set way_south [expr {([$core yMin] / double($dbu) + $outline(strip_south)) / 2}]
set way_north [expr {($outline(height) - $outline(strip_north) + [$core yMax] / double($dbu)) / 2}]
set way_west [expr {([$core xMin] / double($dbu) + $outline(strip_west)) / 2}]

proc in_rows {x y} {
  foreach box $::strip_rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 + 0.5 && $x <= $x1 - 0.5 && $y >= $y0 + 0.3 && $y <= $y1 - 0.3} {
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

# the point at a distance along a way of corner points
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

# the point with rows nearest to a distance along the way, searched in 1 um steps
proc row_point {points distance} {
  set length [way_length $points]
  for {set offset 0.0} {$offset <= $length} {set offset [expr {$offset + 1.0}]} {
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

proc centre_of {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cut a net at the given points: the driver keeps the first piece, each repeater drives the next.
proc cut_net {net driver load cuts name} {
  global repeated_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::repeater_master_name]
  $net setDoNotTouch 0
  set feed $net
  # the cuts run from the slice pin outward; the driver's end comes first
  foreach point $cuts {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_$repeated_buffers]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_${repeated_buffers}_net]
    $load disconnect
    $load connect $next
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $next
    $feed setDoNotTouch 1
    set feed $next
    incr repeated_buffers
  }
  $feed setDoNotTouch 1
}
set ::repeater_master_name $repeater_master
set ::repeated_buffers 0

set report [dict create]
foreach {slice edge} {u_slice1 west u_slice3 west u_slice2 east} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    error "strip repeaters: no instance $slice"
  }
  set runs 0
  set buffers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [centre_of $iterm] pin_x pin_y
    if {($edge eq "west" && $pin_x > $channel_east + 0.5) || ($edge eq "east" && $pin_x < $channel_west - 0.5)} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    if {[llength $others] != 1} {
      continue
    }
    set far [lindex $others 0]
    lassign [centre_of $far] far_x far_y
    switch $slice {
      u_slice1 {
        if {$far_x > $outline(strip_west)} continue
        set points [list $way_x $pin_y $way_x $way_north $way_west $way_north $way_west $far_y]
      }
      u_slice3 {
        if {$far_x > $outline(strip_west)} continue
        set points [list $way_x $pin_y $way_x $way_south $way_west $way_south $way_west $far_y]
      }
      u_slice2 {
        if {$far_x < [$fence xMin] / double($dbu) || $far_y > [$fence yMax] / double($dbu)} continue
        set points [list $way_x $pin_y $way_x $way_south $far_x $way_south $far_x $far_y]
        set channel_way [expr {abs($way_channel_y - $pin_y) + abs($far_x - $way_x) + abs($far_y - $way_channel_y)}]
        if {[way_length $points] > 2 * $channel_way} continue
      }
    }
    set length [way_length $points]
    if {$length < $repeater_min_run} {
      continue
    }
    set count [expr {int(ceil($length / $repeater_max_piece)) - 1}]
    set cuts {}
    set last -1.0
    for {set i 1} {$i <= $count} {incr i} {
      set found [row_point $points [expr {$length * $i / ($count + 1)}]]
      if {$found eq "" || [lindex $found 2] <= $last + 1.0} {
        continue
      }
      lappend cuts [lrange $found 0 1]
      set last [lindex $found 2]
    }
    if {![llength $cuts]} {
      continue
    }
    # the driver's end of the way comes first
    if {![$iterm isOutputSignal]} {
      set cuts [lreverse $cuts]
      set driver $far
      set load $iterm
    } else {
      set driver $iterm
      set load $far
    }
    cut_net $net $driver $load $cuts strip_repeater
    incr runs
    incr buffers [llength $cuts]
  }
  dict set report $slice [list $runs $buffers]
}
if {$::repeated_buffers > 0} {
  global_connect
}
dict for {slice counts} $report {
  puts "strip repeaters: $slice, [lindex $counts 0] runs cut by [lindex $counts 1] $repeater_master"
}
