# Every signal pin is on the north edge (M5, the platform's vertical pin layer), grouped west to east: results,
# then clock, reset and test, then punt, table and readback, then descriptors. In the top the upper row stands R0
# and the lower row MX, so these pins always face the strip along the nearer die edge (specification, Floorplan).
# The stretches follow the slice's own plan: the output store at the north-west, the policer and the punt queue
# and table port in the middle, the input register and key builder at the north-east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]

# stretch of the north edge of each group, as fractions of the edge from the west
set stretches {
  results {0.006 0.290}
  control {0.290 0.340}
  side {0.340 0.640}
  descriptors {0.660 0.994}
}

proc slice_pin_group {name} {
  if {[string match res_* $name]} {
    return results
  }
  if {[string match desc_* $name]} {
    return descriptors
  }
  if {[regexp {^(punt_|tbl_|rbk_)} $name]} {
    return side
  }
  if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} $name]} {
    return control
  }
  error "io pins: port $name belongs to no pin group"
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend groups [slice_pin_group [$bterm getName]] [$bterm getName]
}

dict for {group span} $stretches {
  if {![dict exists $groups $group]} {
    error "io pins: no port in group $group"
  }
  lassign $span from to
  set x0 [expr {$left + $from * ($right - $left)}]
  set x1 [expr {$left + $to * ($right - $left)}]
  set names [dict get $groups $group]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1
  puts [format "io pins: %-11s %3d pins on the north edge, x %.2f to %.2f um" $group [llength $names] $x0 $x1]
}
