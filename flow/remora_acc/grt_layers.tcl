# channels and slices closed to top signals
# The channels carry the power grid and no slice signal, and a top wire over a slice has no row for a repeater at
# its far end. Global routing gets no capacity there, so that every run keeps to the strips, the top region and
# the quadrant. The slices' own obstructions close M1 to M6 over them, and this closes M7.
eval [exec python3 $::env(ACC_DIR)/outline.py tcl]
set adjustment $::env(CHANNEL_ADJUSTMENT)
lassign $outline(channel_x) west east
lassign $outline(channel_y) south north
set east_right [expr {[lindex $outline(u_slice1) 0] + $outline(slice_width)}]
set top [expr {[lindex $outline(u_slice0) 1] + $outline(slice_height)}]

# The boxes given to the router stay a gcell or more apart: where two adjustments of one layer met, the router
# added their reductions and the capacity wrapped round to a huge number (acc_30's second global route).
set gap 2.0
set channels [list \
  [list $west [expr {$outline(strip_south) + $gap}] $east [expr {$top - $gap}]] \
  [list [expr {$outline(strip_west) + $gap}] $south [expr {$west - $gap}] $north] \
  [list [expr {$east + $gap}] $south [expr {$east_right - $gap}] $north]]
foreach box $channels {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  lassign $outline($slice) x y
  set_global_routing_region_adjustment [list [expr {$x + $gap}] [expr {$y + $gap}] \
    [expr {$x + $outline(slice_width) - $gap}] [expr {$y + $outline(slice_height) - $gap}]] -layer M7 \
    -adjustment $adjustment
}
puts "grt: channels on M2 to M7 and the slices on M7 adjusted by $adjustment"

# M2 and M3 in the strips
# The repeaters cut every run into pieces of 110 um, which on M2 or M3 (46 and 36 ohm/um) took 80 to 115 ps a stage
# at SS, against about 55 ps on M4 to M7 (acc_30's first global route, where M2 and M3 carried 58% of the runs'
# length). STRIP_LOW_LAYER_ADJUSTMENT of their capacity is kept out in the strips and the descriptor band, which
# leaves the rest for the repeaters' pins and short hops.
set low $::env(STRIP_LOW_LAYER_ADJUSTMENT)
set width $outline(width)
set height $outline(height)
set arm $outline(arm)
set middle $outline(middle)
set north_edge [expr {$height - $outline(strip_north)}]
set strips [list \
  [list 0 [expr {$north_edge + $gap}] $arm $height] \
  [list 0 0 $width [expr {$outline(strip_south) - $gap}]] \
  [list 0 $outline(strip_south) [expr {$outline(strip_west) - $gap}] $north_edge] \
  [list [expr {$east_right + $gap}] [expr {$middle + $gap}] $arm $north_edge] \
  [list [expr {$arm + 5.0}] $outline(strip_south) [expr {$arm + 75.0}] [expr {$middle - $gap}]]]
foreach box $strips {
  foreach layer {M2 M3} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $low
  }
}
puts "grt: M2 and M3 in the strips adjusted by $low"
