# Port buffers, and the port gates' AND cells, go beside their pins. Global placement leaves many of them in the
# channels or over a slice, where no row is, and legalization would then carry them to the nearest row, often a
# strip 100 um or more off their wire.
eval [exec python3 $::env(ACC_DIR)/outline.py tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(($outline(margin) + 1.0) * $dbu)}]
set arm [expr {round($outline(arm) * $dbu)}]
set middle [expr {round($outline(middle) * $dbu)}]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# a point just inside the core from a pin, on the edge or notch face that holds it
proc inside_pin {bterm} {
  upvar core core margin margin arm arm middle middle
  lassign [$bterm getFirstPinLocation] found x y
  if {$x <= [$core xMin]} {
    return [list [expr {[$core xMin] + 500}] $y]
  }
  if {$y <= [$core yMin]} {
    return [list $x [expr {[$core yMin] + 300}]]
  }
  if {$x >= $arm - 1000 && $x <= $arm && $y >= $middle} {
    return [list [expr {$arm - $margin}] $y]
  }
  if {$y >= $middle - 1000 && $y <= $middle && $x >= $arm} {
    return [list $x [expr {$middle - $margin}]]
  }
  error "port [$bterm getName] at ($x $y) is on no edge that carries pins"
}

# port buffers
set beside [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set target [inside_pin $bterm]
      $inst setLocation {*}$target
      dict set beside [$inst getName] $target
    }
  }
}

# where the port buffer stands that a net reaches, through other buffers
proc port_beside {net from} {
  upvar beside beside
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $from} {
      continue
    }
    if {[dict exists $beside [$inst getName]]} {
      return [dict get $beside [$inst getName]]
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [$next getNet] ne $net && [[$next getNet] getSigType] eq "SIGNAL"} {
          set target [port_beside [$next getNet] $inst]
          if {$target ne ""} {
            $inst setLocation {*}$target
            return $target
          }
        }
      }
    }
  }
  return ""
}

# port gates
# The slice gates stand in the strip at the east mouth of the horizontal channel, where the descriptor ports on the
# notch faces meet the way of the results to the west edge, and the punt gate stands under the punt pins. There the
# top region's clock tree reaches them, with the top's registers. Left to global placement, the gates of slices 0 and
# 2 went to the middle of the north and south strips, and their clock branches spread the tree's arrivals by 560 ps.
set hub_x [expr {$arm - $margin}]
set punt_x {}
foreach bterm [$block getBTerms] {
  if {[string match punt_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend punt_x $x
  }
}
set punt_x [expr {([tcl::mathfunc::min {*}$punt_x] + [tcl::mathfunc::max {*}$punt_x]) / 2}]
set hubs [dict create \
  u_gate_slice0 [list $hub_x [expr {$middle + 2000}]] \
  u_gate_slice1 [list $hub_x [expr {$middle + 1000}]] \
  u_gate_slice2 [list $hub_x [expr {$middle - 2000}]] \
  u_gate_slice3 [list $hub_x [expr {$middle - 3000}]] \
  u_gate_punt [list $punt_x [expr {[$core yMin] + 1000}]]]
foreach inst [$block getInsts] {
  set gate [lindex [split [$inst getName] /] 0]
  if {[dict exists $hubs $gate]} {
    $inst setLocation {*}[dict get $hubs $gate]
  }
}

# port gates' AND cells, those in the top module itself
set gated 0
foreach flop [$block getInsts] {
  if {![string match u_gate_*/open* [$flop getName]]} {
    continue
  }
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $flop} {
        continue
      }
      set in_unit [expr {[string first / [$inst getName]] >= 0}]
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && (!$in_unit || [string match u_gate_* [$inst getName]])} {
        lappend nets [[$inst getFirstOutput] getNet]
        continue
      }
      if {$in_unit} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
          set target [port_beside $other_net $inst]
          if {$target ne ""} {
            $inst setLocation {*}$target
            incr gated
          }
        }
      }
    }
  }
}
puts "port cells: [dict size $beside] buffers and $gated gate cells moved beside their pins"

# runs along the vertical channel
# A net from a slice pin on the vertical channel runs that channel, and usually the horizontal one, to a strip or
# the top region, with no row on the way. Buffers that the resizer puts on it land in the nearest strip, up to 140 um
# off the wire, and crowd the north strip at the channel's mouth. Such a net keeps no buffer (dont_touch), and a top
# cell that drives it becomes the strongest of its kind. Clocks, and nets of more than five pins, are left to the
# tree builder and the resizer.
lassign $outline(channel_x) channel_west channel_east
set channel_west [expr {round(($channel_west - 0.1) * $dbu)}]
set channel_east [expr {round(($channel_east + 0.1) * $dbu)}]
set strongest {BUF BUFx12f AND2 AND2x6 INV INVx11}
set kept 0
set sized 0
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "remora_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMax] < $channel_west || [$box xMin] > $channel_east} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 5} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      set cell [$driver getInst]
      if {[regexp {^(BUF|AND2|INV)x[0-9a-z]+_ASAP7_75t_([A-Z]+)$} [[$cell getMaster] getName] -> kind flavor]} {
        $cell swapMaster [[ord::get_db] findMaster [dict get $strongest $kind]_ASAP7_75t_$flavor]
        incr sized
      } else {
        # Any other driver gets a BUFx12f beside it, which takes the run. Left to itself, a NOR2x1 in the punt
        # merge drove slice 2's punt_ready with 67.3 fF against its 46.1 fF limit and missed setup (acc_17).
        # The buffer is made in the database, since the resizer's insert_buffer stops here on the placement
        # estimate that the odb moves above have outdated (EST-0104).
        if {[llength [$net getBTerms]] == 0} {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] chanbuf_$buffered]
          $buffer setLocation {*}[$cell getLocation]
          $buffer setPlacementStatus PLACED
          set run [odb::dbNet_create $block chanbuf_${buffered}_net]
          foreach load [$net getITerms] {
            if {$load ne $driver} {
              $load disconnect
              $load connect $run
            }
          }
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $run
          set net $run
          incr buffered
        }
      }
    }
    $net setDoNotTouch 1
    incr kept
  }
}
if {$buffered > 0} {
  global_connect
}
puts "port cells: $kept channel nets kept without buffers, $sized drivers made the strongest of their kind,\
  $buffered other drivers given a BUFx12f"
