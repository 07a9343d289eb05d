# Each group of ports is spread evenly over its stretch of an edge, in the order of the slice pins that the ports
# reach, so that the wires of a group turn as nested L shapes and do not cross.

set pin_length 0.2
set pitch 0.24

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# scan_in and scan_out bits of slice chains (4 stands for the top's own)
proc chain_ends {chains} {
  set names {}
  foreach chain $chains {
    set width [expr {$chain == 4 ? 4 : 8}]
    for {set bit [expr {8 * $chain}]} {$bit < 8 * $chain + $width} {incr bit} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  return $names
}

# x in um of the slice pin that a port reaches directly or through one gate, else -1, at the slice's planned
# position (the slices are placed after the pins)
proc slice_pin_x {name} {
  upvar outline outline
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $name] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "remora_slice"} {
        continue
      }
      set box [$iterm getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - [lindex [$inst getLocation] 0]}]
      return [expr {[lindex $outline([$inst getName]) 0] + $offset / $dbu}]
    }
  }
  return -1
}

proc track_near {layer value vertical} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set target [expr {round($value * [$block getDbUnitsPerMicron])}]
  set track [expr {$first + round(($target - $first) / double($step)) * $step}]
  return [expr {$track / double([$block getDbUnitsPerMicron])}]
}

# edge: west (x = 0), arm (the notch's west face), middle (the notch's south face), south (y = 0)
# order: increasing or decreasing slice pin x along the stretch from 'from' to 'to'
proc place_port_group {names edge from to {order increasing}} {
  upvar outline outline
  upvar pin_length length
  if {![llength $names]} {
    error "no ports for the $edge edge between $from and $to um"
  }
  set keyed {}
  foreach name $names {
    lappend keyed [list $name [slice_pin_x $name]]
  }
  set sorted [lsort -real -index 1 -$order $keyed]
  set step [expr {($to - $from) / double([llength $sorted])}]
  set position [expr {$from + $step / 2}]
  foreach entry $sorted {
    set name [lindex $entry 0]
    switch $edge {
      west {
        set layer M4
        set location [list [expr {$length / 2}] [track_near M4 $position 0]]
      }
      arm {
        set layer M4
        set location [list [expr {$outline(arm) - $length / 2}] [track_near M4 $position 0]]
      }
      middle {
        set layer M5
        set location [list [track_near M5 $position 1] [expr {$outline(middle) - $length / 2}]]
      }
      south {
        set layer M5
        set location [list [track_near M5 $position 1] [expr {$length / 2}]]
      }
    }
    set size [expr {$layer eq "M4" ? [list $length 0.024] : [list 0.024 $length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# results, west edge near its corners
# Slices 0 and 1 come west along the north strip and turn down the west strip, slices 2 and 3 along the south
# strip and up. The port farthest from the corner takes the slice pin farthest east.
set count [llength [ports_matching {res0_* res1_*}]]
set top [expr {$outline(height) - 0.5}]
place_port_group [ports_matching {res0_* res1_*}] west [expr {$top - $pitch * $count}] $top decreasing
set count [llength [ports_matching {res2_* res3_*}]]
place_port_group [ports_matching {res2_* res3_*}] west 0.5 [expr {0.5 + $pitch * $count}] increasing

# descriptors of slices 0 and 1, north end of the notch's west face
set names [ports_matching {desc0_* desc1_*}]
place_port_group $names arm [expr {$top - $pitch * [llength $names]}] $top increasing

# descriptors of slices 2 and 3, the notch's south face
# They run down the quadrant under the notch beside the top region and west along the south strip.
set names [ports_matching {desc2_* desc3_*}]
set fence_box [lindex [[[ord::get_db_block] findRegion top_region] getBoundaries] 0]
set from [expr {max($outline(arm), [$fence_box xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])) + 2.0}]
place_port_group $names middle $from [expr {$from + $pitch * [llength $names]}] decreasing

# chain ends of the slices, south edge
# Slice 0's come down the west strip, slices 2 and 3 end under their own pins, and slice 1's come down the arm
# strip and through the top region.
set names [chain_ends 0]
set centre [expr {$outline(strip_west) / 2}]
set half [expr {$pitch * [llength $names] / 2}]
place_port_group $names south [expr {$centre - $half}] [expr {$centre + $half}]
foreach chain {2 3} {
  set names [chain_ends $chain]
  set centre [slice_pin_x [lindex $names 0]]
  set half [expr {$pitch * [llength $names] / 2}]
  place_port_group $names south [expr {$centre - $half}] [expr {$centre + $half}]
}

# slice 1's chain ends, then clocks, resets, test controls, punt and register port, south edge under the top region
set from [expr {$outline(fence_x) + 0.5}]
foreach names [list [chain_ends 1] [concat {clk rst_n scan_en test_mode} [chain_ends 4]] \
  [ports_matching {punt_valid punt_ready punt_data*}] [ports_matching {reg_clk reg_rst_n rp_*}]] {
  set to [expr {$from + $pitch * [llength $names]}]
  place_port_group $names south $from $to
  set from $to
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}
