# The quadrant under the notch gets its rows back for fill and decap, east of the top region and between the
# strips, on the same sites and orientations as the rows that end at the fence.
set block [ord::get_db_block]

# top region back from the box that cts_pre.tcl kept
set region [odb::dbRegion_create $block top_region]
odb::dbBox_create $region {*}[[odb::dbStringProperty_find $block top_region_box] getValue]
odb::dbGroup_create $region top_region
set fence [lindex [$region getBoundaries] 0]
set core_right [[$block getCoreArea] xMax]
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    continue
  }
  set y [$box yMin]
  if {![dict exists $ends $y] || [$box xMax] > [lindex [dict get $ends $y] 0]} {
    dict set ends $y [list [$box xMax] $row]
  }
}
# Beside the queue macros the fence's rows end at the pin-side keep-out, and rows restored from there would hold
# fill whose rails no via reaches (PSM-0069). Only rows that reach the fence's east edge are carried on.
set added 0
dict for {y end} $ends {
  lassign $end right row
  set site [$row getSite]
  set step [$site getWidth]
  if {[$fence xMax] - $right >= $step} {
    continue
  }
  set sites [expr {($core_right - $right) / $step}]
  if {$sites > 0} {
    odb::dbRow_create $block QUADRANT_ROW_$added $site $right $y [$row getOrient] HORIZONTAL $sites $step
    incr added
  }
}
puts "quadrant under the notch: $added rows restored for fill"

# taps in the restored rows
# The tap cell step ran before these rows existed, and fill more than 30 um from a tap breaks the well rule. A tap
# every 40 um from each row's west end keeps every cell within 20 um of one.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set pitch [expr {40 * [$block getDbUnitsPerMicron]}]
set taps 0
foreach row [$block getRows] {
  if {![string match QUADRANT_ROW_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  for {set x [expr {[$box xMin] + $pitch / 2}]} {$x + [$tap_master getWidth] <= [$box xMax]} {incr x $pitch} {
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
    set tap [odb::dbInst_create $block $tap_master QUADRANT_TAP_$taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr taps
  }
}
global_connect
puts "quadrant under the notch: $taps taps"

# top region exclusive again, with the buffers that the tree and repairs put inside it
# The repair at global route names its buffers after the unit they serve and legalizes them wherever there is room,
# so some stand just outside the fence. fence_members.tcl joins them by their names, and they leave the group again.
source $::env(ACC_DIR)/fence_members.tcl
set group [$block findGroup top_region]
set left 0
foreach inst [$group getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin]
    || [$box yMax] > [$fence yMax]} {
    $group removeInst $inst
    incr left
  }
}
puts "top region: $left cells outside the fence left the group"
[$block findRegion top_region] setRegionType EXCLUSIVE
