source $::env(ACC_DIR)/fence_members.tcl

# quadrant under the notch
# Past the descriptor band the quadrant has no rows until fill, yet global placement leaves some port buffers in it. They are spread over
# the nearer strip (along the south edge or the notch's south face) in their vertical order, because legalization
# alone piles them into the strip's nearest rows and pushes some back.
eval [exec python3 $::env(ACC_DIR)/outline.py tcl]
source $::env(ACC_DIR)/ways.tcl
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set strip_top [expr {round(($outline(middle) - $outline(margin)) * $dbu) - $row_height}]
set bottom [$fence yMin]
set top [$fence yMax]
set centre [expr {($bottom + $top) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < [$fence xMax] || $y < $bottom || $y >= $top || [in_rows [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]} {
    continue
  }
  if {$y < $centre} {
    set target [expr {$core_bottom + ($y - $bottom) * double($bottom - $row_height - $core_bottom) / ($centre - $bottom)}]
  } else {
    set target [expr {$top + ($y - $centre) * double($strip_top - $top) / ($top - $centre)}]
  }
  set target [expr {$core_bottom + int(($target - $core_bottom) / $row_height) * $row_height}]
  $inst setLocation $x $target
  incr moved
}
puts "quadrant under the notch: $moved cells spread over the strips"

# repair buffers over the slices
# repair_design can put a buffer of a net into the region over a slice, where no row lies within the legalizer's
# reach (wire1487 on the scan enable over u_slice3 in the clean-checkout run of 5018764, DPL-0036). A cell over a
# slice that shares a net with a member of the region goes into the region at its own height and joins it.
proc shares_region_net {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
    lappend slice_boxes [$inst getBBox]
  }
}
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set over 0
  foreach box $slice_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set over 1
    }
  }
  if {!$over || ![shares_region_net $inst $group]} {
    continue
  }
  set y [expr {min(max($y, $bottom), $top - $row_height)}]
  $inst setLocation [$fence xMin] [expr {$core_bottom + int(($y - $core_bottom) / $row_height) * $row_height}]
  $group addInst $inst
  incr pulled
}
puts "over the slices: $pulled cells of the region's nets moved into it"
