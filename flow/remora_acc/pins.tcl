# Each group of ports is spread evenly over its stretch of an edge. Ports that face a slice pin follow that
# pin's order along the slice edge, so that their wires run side by side.

set pin_length 0.2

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

# height of the slice pin that a port reaches directly or through one gate, else -1
proc slice_pin_height {name} {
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
      if {[[[$iterm getInst] getMaster] getName] ne "remora_slice"} {
        continue
      }
      set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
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
proc place_port_group {names edge from to {order increasing}} {
  upvar outline outline
  upvar pin_length length
  if {![llength $names]} {
    error "no ports for the $edge edge between $from and $to um"
  }
  set keyed {}
  foreach name $names {
    lappend keyed [list $name [slice_pin_height $name]]
  }
  set sorted [lsort -integer -index 1 -$order $keyed]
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
        set layer M3
        set location [list [track_near M3 $position 1] [expr {$outline(middle) - $length / 2}]]
      }
      south {
        set layer M3
        set location [list [track_near M3 $position 1] [expr {$length / 2}]]
      }
    }
    set size [expr {$layer eq "M4" ? [list $length 0.024] : [list 0.018 $length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# results, west edge
# From south to north: slice 3, slice 2, slice 0, slice 1. The results of slices 1 and 3 come along the north and
# south strips, where their long runs can be cut by repeaters (strip_repeaters.tcl), and meet the west edge at its
# corners; those of slices 0 and 2 leave their slices' west edges straight into the west strip. With slices 3 and 1
# on either side of the horizontal channel's mouth, their runs of 190 to 390 um had no row on the way (acc_21).
set bottom $outline(strip_south)
set quarter [expr {($outline(height) - $outline(strip_south) - $outline(strip_north)) / 4}]
set index 0
foreach slice {3 2 0 1} {
  set from [expr {$bottom + $index * $quarter}]
  place_port_group [ports_matching res${slice}_*] west $from [expr {$from + $quarter}]
  incr index
}

# descriptors of slices 0 and 1, the notch's west face
set face_bottom [lindex $outline(channel_y) 1]
set face_top [expr {$outline(height) - $outline(strip_north)}]
set face_middle [expr {($face_bottom + $face_top) / 2}]
place_port_group [ports_matching desc1_*] arm $face_bottom $face_middle
place_port_group [ports_matching desc0_*] arm $face_middle $face_top

# descriptors of slices 2 and 3, the notch's south face
# Slice 2's pins take the corner, where the horizontal channel starts. Each group runs east in falling order of
# its slice pins, so that wires turning down and west stay apart.
set pitch 0.24
set from [expr {$outline(arm) + 0.5}]
foreach slice {2 3} {
  set names [ports_matching desc${slice}_*]
  set to [expr {$from + $pitch * [llength $names]}]
  place_port_group $names middle $from $to decreasing
  set from $to
}

# chain ends of slices 0 and 2, south edge under the vertical channel
set names [chain_ends {0 2}]
set half [expr {$pitch * [llength $names] / 2}]
place_port_group $names south [expr {$outline(column) - $half}] [expr {$outline(column) + $half}]

# chain ends of slices 1 and 3, south edge under the strip at the notch's west face
set names [chain_ends {1 3}]
set centre [expr {$outline(arm) - $outline(strip_arm) / 2}]
set half [expr {$pitch * [llength $names] / 2}]
place_port_group $names south [expr {$centre - $half}] [expr {$centre + $half}]

# clocks, resets, test controls, punt and register port, south edge under the top region
set from [expr {$outline(arm) + 0.5}]
foreach names [list [concat {clk rst_n scan_en test_mode} [chain_ends 4]] \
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
