eval [exec python3 $::env(ACC_DIR)/outline.py tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# slice view against the outline
set slice_master [[ord::get_db] findMaster remora_slice]
set view_width [expr {[$slice_master getWidth] / double($dbu)}]
set view_height [expr {[$slice_master getHeight] / double($dbu)}]
if {abs($view_width - $outline(slice_width)) > 0.001 || abs($view_height - $outline(slice_height)) > 0.001} {
  error "remora_slice view is $view_width x $view_height um, the outline from $outline(source) is\
    $outline(slice_width) x $outline(slice_height) um"
}
puts "outline: H $outline(height) um, W $outline(width) um, slice $view_width x $view_height um from $outline(source)"

# rows
# Rows are cut out of the notch and out of the two channels, which carry no slice signal and no cell. The die is the L's bounding
# rectangle. A polygonal die or placement blockages would serve as well, but the global placer counts every
# blockage against the top region's area and then diverges.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($x0 - $left) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $sites $step
    }
    set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
    set sites [expr {($right - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $sites $step
    }
  }
}

remove_rows [to_dbu [expr {$outline(arm) - $outline(margin)}]] [to_dbu [expr {$outline(middle) - $outline(margin)}]] \
  [to_dbu $outline(width)] [to_dbu $outline(height)]
lassign $outline(u_slice2) west_x south_y
lassign $outline(u_slice1) east_x north_y
set top_y [expr {$north_y + $outline(slice_height)}]
set east_right [expr {$east_x + $outline(slice_width)}]
remove_rows [to_dbu [lindex $outline(channel_x) 0]] [to_dbu $south_y] [to_dbu [lindex $outline(channel_x) 1]] [to_dbu $top_y]
remove_rows [to_dbu $west_x] [to_dbu [lindex $outline(channel_y) 0]] [to_dbu $east_right] [to_dbu [lindex $outline(channel_y) 1]]

# notch
# Obstructions on every layer keep the routers and the supply mesh out of the header parser's corner.
set notch [list [to_dbu $outline(arm)] [to_dbu $outline(middle)] [to_dbu $outline(width)] [to_dbu $outline(height)]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# top region
# Every cell under a unit instance is fenced, except the port gates (u_gate_*), which sit beside their ports.
set fence_area 0
set members {}
foreach inst [$block getInsts] {
  if {[string first / [$inst getName]] < 0 || [string match u_gate_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set fence_area [expr {$fence_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![$master isBlock]} {
    lappend members $inst
  }
}
lassign $outline(fence_y) fence_bottom fence_top
set fence_height [expr {$fence_top - $fence_bottom}]
set site 0.054
set fence_width [expr {ceil($fence_area / $::env(TOP_FENCE_UTILIZATION) / $fence_height / $site) * $site}]
set fence_right [expr {$outline(fence_x) + $fence_width}]
set region [odb::dbRegion_create $block top_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $outline(fence_x)] [to_dbu $fence_bottom] [to_dbu $fence_right] [to_dbu $fence_top]
set group [odb::dbGroup_create $region top_region]
foreach inst $members {
  $group addInst $inst
}
puts [format "top region: %.3f x %.3f um at (%.3f %.3f), %d cells, %.1f um2 with macros" \
  $fence_width $fence_height $outline(fence_x) $fence_bottom [llength $members] $fence_area]

# quadrant under the notch
# Past the top region the quadrant holds no logic, except the repeaters of the descriptors of slices 2 and 3,
# which come down from the notch's south face in a band beside the region (pins.tcl). The rest of its rows come
# out here, so that the placer does not spread port and repair buffers over it, and come back for fill and decap
# (quadrant_rows.tcl).
set descriptor_band [expr {2.0 + 0.24 * 2 * 130 + 4.0}]
remove_rows [to_dbu [expr {max($outline(arm), $fence_right) + $descriptor_band}]] [to_dbu $fence_bottom] \
  [to_dbu $outline(width)] [to_dbu $fence_top]

source $::env(ACC_DIR)/pins.tcl
