eval [exec python3 $::env(ACC_DIR)/outline.py tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_ROWS_HALO_X)

# slices, the upper row R0 and the lower row MX, so that every slice's pins face its strip
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "remora_slice"} {
    continue
  }
  set name [$inst getName]
  place_macro -macro_name $name -location $outline($name) -orientation $outline($name,orient)
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign $outline($name) x y
  if {abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1} {
    error "$name stands at ([$box xMin] [$box yMin]), planned at ($x $y) um"
  }
}

# punt queue macros
# They stand one above the other against the fence's east edge, R0 so that their pins on the west side face the
# logic, with a keep-out on every side, 6 um on the pin side for the wires into some 200 pins.
# The global placer does not count a macro against the region it stands in, and with the halo alone it spread the
# fence's cells over the macros, which legalization then packed to over 90% into the rows in front of the pins.
# A hard placement blockage over each macro and its keep-out is counted, and the detailed placer keeps out of it.
set fence [lindex [[$block findRegion top_region] getBoundaries] 0]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend queue $inst
  }
}
set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue]
set width [expr {[[[lindex $queue 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $queue 0] getMaster] getHeight] / double($dbu)}]
set stack [expr {[llength $queue] * $height + ([llength $queue] - 1) * 2 * $halo}]
set x [expr {[$fence xMax] / double($dbu) - $width}]
set y [expr {([$fence yMin] + [$fence yMax]) / 2.0 / $dbu - $stack / 2}]
set y [expr {round($y / 0.27) * 0.27}]

# Rows under a keep-out are cut here, so that the end caps of the tap cell step stand outside the blockage.
proc cut_rows_under {x0 y0 x1 y1} {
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
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($x0 - $left) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $row_y $orient HORIZONTAL $sites $step
    }
    set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
    set sites [expr {($right - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $row_y $orient HORIZONTAL $sites $step
    }
  }
}

set keep_out [expr {round($halo * $dbu)}]
set pin_side [expr {round(6.0 * $dbu)}]
foreach inst $queue {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $pin_side $keep_out $keep_out $keep_out
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $pin_side}] [expr {[$box yMin] - $keep_out}] \
    [expr {min([$box xMax] + $keep_out, [$fence xMax])}] [expr {[$box yMax] + $keep_out}]]
  odb::dbBlockage_create $block {*}$area
  cut_rows_under {*}$area
  set y [expr {$y + $height + 2 * $halo}]
}
