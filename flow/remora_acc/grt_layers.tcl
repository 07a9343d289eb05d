# Long top-level runs off M2 and M3 in the channels
# The channels hold no cell, so a wire there is a long run between a slice pin and a strip or the top region. Left
# to itself, the global router put such runs on M2 and M3 (46 and 36 ohm/um), and a 313 um result net from slice 1
# reached the port buffer with 1.3 ns of slew after extraction (run acc_17). In the channels M2 and M3 keep a tenth
# of their tracks, for the turns at the slice pins, and the runs take M4 to M7. The strips keep their M2 and M3 for
# the port buffers' pins.
eval [exec python3 $::env(ACC_DIR)/outline.py tcl]
set adjustment $::env(CHANNEL_LOW_LAYER_ADJUSTMENT)
lassign $outline(channel_x) west east
lassign $outline(channel_y) south north
set strip_west $outline(strip_west)
set strip_arm [expr {$outline(arm) - $outline(strip_arm)}]
set strip_south $outline(strip_south)
set strip_north [expr {$outline(height) - $outline(strip_north)}]
foreach layer {M2 M3} {
  set_global_routing_region_adjustment [list $strip_west $south $strip_arm $north] -layer $layer -adjustment $adjustment
  set_global_routing_region_adjustment [list $west $strip_south $east $strip_north] -layer $layer \
    -adjustment $adjustment
}
puts "grt: M2 and M3 in the channels adjusted by $adjustment"

# The south strip under slice 3 carries slice 2's runs to the top region, and with its stock M2 capacity the router
# put 170 um of such a run on M2 (acc_19). Its M2 keeps 40% of its tracks there, for the pins of the repeaters and
# port cells in the strip, and the runs take M4 and M6.
set south_strip [list $east [expr {[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
  $outline(fence_x) $strip_south]
set_global_routing_region_adjustment $south_strip -layer M2 -adjustment 0.6
puts "grt: M2 in the south strip under slice 3 adjusted by 0.6"
