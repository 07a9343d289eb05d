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
