# Repeaters in the south strip for slice 2's runs to the top region
# Slice 2's punt, readback and table pins face the vertical channel. Their wires run down that channel, east along
# the south strip under slice 3, and north into the top region: 300 to 400 um, whose far ends reached 0.9 to
# 1.06 ns of slew at SS in acc_21. The south strip is the one stretch of such a run with rows. Each two-pin net
# between a slice 2 pin on the channel and a cell of the top region, 200 um or more from it by either channel
# and at most 360 um by the south strip, gets a BUFx12f at the middle of the way by the strip, or at the strip's
# west end where the middle falls in the channel. Such a run then takes the strip, in two halves of at most
# 180 um; a run that is much shorter by the horizontal channel (slice 2's descriptors) keeps it. Both halves stay
# dont_touch, as port_cells.tcl left the run.
set repeater_min_run 200.0
set repeater_max_half 180.0
set repeater_master BUFx12f_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $outline(channel_x) run_channel_west run_channel_east
set run_x [expr {($run_channel_west + $run_channel_east) / 2}]
set run_y [expr {([$core yMin] / double($dbu) + $outline(strip_south)) / 2}]
set strip_start [expr {$run_channel_east + 2.0}]
set region_x $outline(fence_x)
set channel_y [expr {([lindex $outline(channel_y) 0] + [lindex $outline(channel_y) 1]) / 2}]
set master [[ord::get_db] findMaster $repeater_master]
if {$master eq "NULL"} {
  error "south repeaters: no master $repeater_master"
}
set slice [$block findInst u_slice2]
if {$slice eq "NULL"} {
  error "south repeaters: no instance u_slice2"
}

proc centre_of {iterm} {
  upvar dbu dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set repeated 0
set longest 0.0
foreach iterm [$slice getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [centre_of $iterm] pin_x pin_y
  if {$pin_x < $run_channel_west - 0.5} {
    continue
  }
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others $other
    }
  }
  if {[llength $others] != 1} {
    continue
  }
  set far [lindex $others 0]
  set far_inst [$far getInst]
  lassign [$far_inst getLocation] far_x far_y
  set far_x [expr {$far_x / double($dbu)}]
  set far_y [expr {$far_y / double($dbu)}]
  if {$far_x < $region_x} {
    continue
  }
  # down the channel, east along the strip, north to the far cell; or up the channel and east along the
  # horizontal one, which has no row
  set down [expr {$pin_y - $run_y}]
  set east [expr {$far_x - $run_x}]
  set north [expr {$far_y - $run_y}]
  set run [expr {$down + $east + $north}]
  set channel_run [expr {abs($channel_y - $pin_y) + $east + abs($far_y - $channel_y)}]
  if {min($run, $channel_run) < $repeater_min_run || $run > 2 * $repeater_max_half} {
    continue
  }
  set half [expr {$run / 2}]
  if {$half <= $down} {
    set at [list $strip_start $run_y]
  } elseif {$half <= $down + $east} {
    set at [list [expr {max($strip_start, $run_x + $half - $down)}] $run_y]
  } else {
    set at [list $far_x [expr {$run_y + $half - $down - $east}]]
  }
  # the buffer takes the far half: the slice's pin stays on the driver's side for an output, the load's for an input
  set driver [expr {[$iterm isOutputSignal] ? $iterm : $far}]
  set load [expr {$driver eq $iterm ? $far : $iterm}]
  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block $master south_repeater_$repeated]
  $buffer setLocation [expr {round([lindex $at 0] * $dbu)}] [expr {round([lindex $at 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block south_repeater_${repeated}_net]
  $load disconnect
  $load connect $far_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $net setDoNotTouch 1
  $far_net setDoNotTouch 1
  set longest [expr {max($longest, $run)}]
  incr repeated
}
if {$repeated > 0} {
  global_connect
}
puts "south repeaters: $repeated runs of slice 2 of $repeater_min_run um or more (longest [format %.0f $longest] um)\
  given a $repeater_master in the south strip"
