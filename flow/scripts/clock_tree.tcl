# Each gate is moved to the middle of the registers that it clocks and given the ICGx4 drive. The placer ignores
# the gated nets for their fanout and left gates up to 80 um from their subtree's root, which an ICGx1 drove with
# up to 190 ps of slew at the slow corner (the slice's first floorplan).
proc move_clock_gates {} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set x_min {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$x_min eq ""} {
        lassign [list $x $x $y $y] x_min x_max y_min y_max
      }
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    if {$x_min eq ""} {
      error "cts: clock gate [$inst getName] clocks nothing"
    }
    $inst swapMaster $gate_master
    $inst setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
    incr moved
  }
  return $moved
}

# A copy of a clock net's driver, fed from the driver's own input net, takes the half of the net's buffer loads
# that lies farther from the driver, and stands at their centre. No stage is added, so the loads keep about their
# latency, and each half routes on its own. The loads are split at the median along their longer extent. The
# copy's net is named apart from its cell, since a Verilog netlist cannot give one name to both.
proc copy_clock_driver {driver loads index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$driver getNet]
  set source [[[$driver getInst] findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set groups [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]]
  set far ""
  set far_distance -1
  foreach group $groups {
    set cx 0
    set cy 0
    foreach entry $group {
      incr cx [lindex $entry 2]
      incr cy [lindex $entry 3]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
    if {$distance > $far_distance} {
      set far [list $group $cx $cy]
      set far_distance $distance
    }
  }
  lassign $far group cx cy
  set master [[$driver getInst] getMaster]
  set name clkclone_$index
  set clone [odb::dbInst_create $block $master $name]
  $clone setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block clknet_clone_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $source
  [$clone findITerm Y] connect $clone_net
  foreach entry $group {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts [format "cts: %s copies %s (%s) for %d of %d buffer loads of %s, %.1f um from it" $name \
    [[$driver getInst] getName] [$master getName] [llength $group] [llength $loads] [$net getName] \
    [expr {$far_distance / double($dbu)}]]
}

# The driver and the buffer loads of a buffer-driven net, or an empty list. With only_buffers, a net with any other
# load gives the empty list; without, the other loads (the tree builder's dummy loads, a gate) are left out and stay
# on the driver.
proc clock_net_buffers {net {only_buffers 1}} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
      ($only_buffers && [llength $loads] != [llength [$net getITerms]] - 1)} {
    return {}
  }
  return [list $driver $loads]
}

# A buffer beside a clock port, and repeaters every spacing um toward its loads, drive the port's wire in place of
# the port's driver. Returns the count of buffers and the length in um.
proc buffer_clock_port {port prefix master_name spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
  set root_net [[$block findBTerm $port] getNet]
  set root_x 0
  set root_y 0
  set roots [$root_net getITerms]
  foreach iterm $roots {
    lassign [$iterm getAvgXY] found x y
    incr root_x $x
    incr root_y $y
  }
  set root_x [expr {$root_x / double([llength $roots])}]
  set root_y [expr {$root_y / double([llength $roots])}]
  set length [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set master [[ord::get_db] findMaster $master_name]
  set net $root_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($port_x + $fraction * ($root_x - $port_x))}]
    set y [expr {round($port_y + $fraction * ($root_y - $port_y))}]
    if {$stage == 0} {
      set x [expr {$x - 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_${prefix}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block clknet_${prefix}_$stage]
    $next setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $next
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  return [list $stages $length]
}

# Macro columns split the slice into bands of rows. Over a column only M5 and M6 are free (the macros obstruct M1
# to M4), so horizontal wires cross a column on M6 alone, and global routing sent clock nets that had loads on both
# sides of a column round through the one channel between the state banks (clknet_3_3_0_clk_regs in the
# clean-checkout run of 5018764: 135 um of wire for loads 35 um away, 100.2 ps at SS in sign-off's extraction).
# A column is a merged x range of macros (halo included) that covers at least 80% of the core's height. Returns a
# sorted list of {x_min x_max} in database units.
proc macro_columns {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1 height
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1] + $halo} {
      lassign [lindex $merged end] m0 m1 mh
      lset merged end [list $m0 [expr {max($m1, $x1)}] [expr {$mh + $height}]]
    } else {
      lappend merged [list $x0 $x1 $height]
    }
  }
  set columns {}
  foreach span $merged {
    lassign $span x0 x1 height
    if {$height >= 0.8 * ([$core yMax] - [$core yMin])} {
      lappend columns [list $x0 $x1]
    }
  }
  return $columns
}

# The band of an x position: the count of columns to its left, a position inside a column counting to the nearer
# side.
proc band_of {x columns} {
  set band 0
  foreach column $columns {
    lassign $column x0 x1
    if {$x >= $x1 || ($x > $x0 && $x - $x0 > $x1 - $x)} {
      incr band
    }
  }
  return $band
}

# An x position clamped into a band, margin inside its edges.
proc clamp_to_band {x band columns margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lo [$core xMin]
  set hi [$core xMax]
  if {$band > 0} {
    set lo [lindex $columns [expr {$band - 1}] 1]
  }
  if {$band < [llength $columns]} {
    set hi [lindex $columns $band 0]
  }
  return [expr {min(max($x, $lo + $margin), $hi - $margin)}]
}

# Each buffer-driven clock net keeps its loads within its driver's band. A driver none of whose loads lies in its
# own band moves to the band that holds most of them; the loads in any other band get a copy of the driver in their
# band, fed from the driver's own input net, so that no stage is added and the wire across the column moves up
# to the input net, which has one load there. Nets are taken from the leaves up, so that an upper net sees its
# children's copies. Buffers whose names match skip (the port's chain, the macro buffers) are left alone. Returns
# {moved copied}.
proc keep_clock_bands {skip halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns [macro_columns [expr {round($halo * $dbu)}]]
  puts "cts: macro columns at [join [lmap c $columns {format {%.1f-%.1f} [expr {[lindex $c 0] / double($dbu)}] \
    [expr {[lindex $c 1] / double($dbu)}]}] {, }] um"
  set margin [expr {round(1.0 * $dbu)}]

  # depth of each buffer-driven clock net above the leaves
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [regexp $skip [[$driver getInst] getName]]} {
      continue
    }
    lappend nets $net
  }
  set depth [dict create]
  set pending $nets
  set level 0
  while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
      set ready 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [[$iterm getInst] getFirstOutput]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && $output ne "NULL" &&
            [$output getNet] ne "NULL" && [lsearch -exact $pending [$output getNet]] >= 0} {
          set ready 0
          break
        }
      }
      if {$ready} {
        dict set depth [$net getName] $level
      } else {
        lappend next $net
      }
    }
    if {[llength $next] == [llength $pending]} {
      error "cts: clock nets form a loop"
    }
    set pending $next
    incr level
  }

  set moved 0
  set copied 0
  foreach net [lsort -command [list apply {{depth a b} {
      expr {[dict get $depth [$a getName]] - [dict get $depth [$b getName]]}}} $depth] $nets] {
    set driver ""
    set by_band [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend by_band [band_of $x $columns] [list $iterm $x $y]
      }
    }
    if {[dict size $by_band] == 0} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    lassign [$driver getAvgXY] found driver_x driver_y
    set own [band_of $driver_x $columns]
    if {![dict exists $by_band $own]} {
      # move to the band with the most loads, at their centre
      set best ""
      dict for {band loads} $by_band {
        if {$best eq "" || [llength $loads] > [llength [dict get $by_band $best]]} {
          set best $band
        }
      }
      set loads [dict get $by_band $best]
      set cx [expr {round([tcl::mathop::+ {*}[lmap l $loads {lindex $l 1}]] / double([llength $loads]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap l $loads {lindex $l 2}]] / double([llength $loads]))}]
      set cx [clamp_to_band $cx $best $columns $margin]
      $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      puts [format "cts: %s moved from band %d to band %d, beside %d of %d loads of %s" [$inst getName] $own $best \
        [llength $loads] [llength [concat {*}[dict values $by_band]]] [$net getName]]
      incr moved
      set own $best
    }
    set source [[$inst findITerm A] getNet]
    dict for {band loads} $by_band {
      if {$band == $own} {
        continue
      }
      set cx [expr {round([tcl::mathop::+ {*}[lmap l $loads {lindex $l 1}]] / double([llength $loads]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap l $loads {lindex $l 2}]] / double([llength $loads]))}]
      set cx [clamp_to_band $cx $band $columns $margin]
      set name clkband_$copied
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block clknet_band_$copied]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $copy_net
      foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts [format "cts: %s copies %s (%s) into band %d for %d loads of %s" $name [$inst getName] [$master getName] \
        $band [llength $loads] [$net getName]]
      incr copied
    }
  }
  return [list $moved $copied]
}
