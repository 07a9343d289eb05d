# Repeaters at planned positions on the slices' runs
# Every slice pin faces a strip. A run leaves its pin into that strip and follows the strips to its far end: west
# and down or up the west strip, east and down the arm strip, or (lower row) east along the south strip and up.
# Runs are cut every repeater_piece um of that way at the nearest point with rows, by a BUFx12f. The piece
# follows from the measured wire RC: in a full strip a wire gathers about 0.25 fF/um, and 120 um of M4 or M5
# with its next repeater's input stays well under the 320 ps slew limit at SS (specification, Floorplan). A net
# that the top drives to several slices first gets a buffer beside its driver for each slice pin, so that each
# slice's run is a two-pin net. The nets that close the port gates are split the same way. Every piece is
# dont_touch, so that the resizer neither buffers it again nor moves it off its way.
set ::repeater_piece 110.0
set ::repeater_lead 40.0
set repeater_master_name BUFx12f_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::repeater_master [[ord::get_db] findMaster $repeater_master_name]
if {$::repeater_master eq "NULL"} {
  error "repeaters: no master $repeater_master_name"
}

source $::env(ACC_DIR)/ways.tcl

proc new_buffer {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::repeater_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc is_driver {term} {
  if {[string match *dbBTerm* $term]} {
    return [expr {[$term getIoType] eq "INPUT"}]
  }
  return [$term isOutputSignal]
}

# A port keeps a net of its own name, which the netlist writer gives the port's wire: the net that it leaves is
# renamed, and the one that it joins takes the port's name.
proc connect_term {term net} {
  set from [$term getNet]
  $term disconnect
  $term connect $net
  if {[string match *dbBTerm* $term] && $from ne "NULL" && [$from getName] eq [$term getName]} {
    $from rename "[$term getName]_run"
    $net rename [$term getName]
  }
}

# Cut a two-ended run along its way. The way runs from the near end (a slice pin or a branch start) to the far
# end, whose terms are the far loads or the far driver.
set ::cuts 0
set ::all_pieces {}
proc cut_run {net near far_terms points} {
  set block [ord::get_db_block]
  set length [way_length $points]

  # A slice's output drives less than a BUFx12f, so its first piece is shorter by repeater_lead: with a full
  # piece one of slice 1's results reached 332 ps of slew in acc_30's estimate.
  set lead [expr {[is_slice_pin $near] && [is_driver $near] ? $::repeater_lead : 0.0}]
  set count [expr {int(ceil(($length + $lead) / $::repeater_piece)) - 1}]
  if {$count < 1} {
    $net setDoNotTouch 1
    lappend ::all_pieces $net
    return 0
  }
  set positions {}
  set last -1.0
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {($length + $lead) * $i / ($count + 1) - $lead}]
    if {$distance <= 0} {
      continue
    }
    set found [row_point $points $distance [expr {$::repeater_piece / 3}]]
    # A way that runs along a strip's edge, just outside its rows, finds no point with rows on it (a port gate's
    # closing run left a piece of 201 um and 349.9 ps of slew in the clean-checkout run of b6f0425). The cut then
    # takes the nearest point with rows within 10 um of the way.
    if {$found eq ""} {
      set beside [nearest_row_point {*}[way_point $points $distance] 10.0]
      if {$beside ne ""} {
        set found [list {*}$beside $distance]
      }
    }
    if {$found eq "" || [lindex $found 2] <= $last + 2.0} {
      continue
    }
    lappend positions [lrange $found 0 1]
    set last [lindex $found 2]
  }
  if {![llength $positions]} {
    $net setDoNotTouch 1
    lappend ::all_pieces $net
    return 0
  }

  # buffers from the driver's end
  if {[is_driver $near]} {
    set moved $far_terms
  } else {
    set positions [lreverse $positions]
    set moved [list $near]
  }
  set feed $net
  set pieces [list $net]
  foreach point $positions {
    set name repeater_$::cuts
    set buffer [new_buffer $name {*}$point]
    set next [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $next
    set feed $next
    lappend pieces $next
    incr ::cuts
  }
  foreach term $moved {
    connect_term $term $feed
  }
  foreach piece $pieces {
    $piece setDoNotTouch 1
    lappend ::all_pieces $piece
  }
  return [llength $positions]
}

proc net_terms {net} {
  return [concat [$net getITerms] [$net getBTerms]]
}

proc net_driver {net} {
  foreach term [net_terms $net] {
    if {[is_driver $term]} {
      return $term
    }
  }
  return ""
}

proc is_slice_pin {term} {
  return [expr {![string match *dbBTerm* $term] && [[[$term getInst] getMaster] getName] eq "remora_slice"}]
}

proc slice_strip {iterm} {
  set name [[$iterm getInst] getName]
  return [expr {$name in {u_slice0 u_slice1} ? "north" : "south"}]
}

# top cells off the rows
# Global placement leaves some top cells over a slice or in a channel, at the centre of loads on several slices
# (the inverter of the slices' reset, for one). Legalization carries a cell only so far, so each one more than
# 10 um from rows goes beside the cell that drives its first input when that one stands on rows, or else to the
# nearest point with rows.
set rehomed 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [centre_of $inst] x y
  if {[in_rows $x $y] || [nearest_row_point $x $y 10.0] ne ""} {
    continue
  }
  set target {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      lassign [centre_of [$driver getInst]] driver_x driver_y
      if {[in_rows $driver_x $driver_y]} {
        set target [list $driver_x $driver_y]
      }
    }
    break
  }
  if {$target eq ""} {
    set target [nearest_row_point $x $y]
  }
  if {$target eq ""} {
    error "repeaters: no row near [$inst getName] at ($x $y)"
  }
  $inst setLocation [expr {round([lindex $target 0] * $dbu)}] [expr {round([lindex $target 1] * $dbu)}]
  incr rehomed
}
puts "repeaters: $rehomed top cells off the rows moved beside their drivers or to the nearest rows"

# broadcasts: a buffer beside the driver for each slice pin of a net that has other loads
set branches 0
set runs {}
set clock_nets {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    error "repeaters: no instance $slice"
  }
  lappend clock_nets [[$inst findITerm clk] getNet]
}
set seen [dict create]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach iterm [[$block findInst $slice] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $clock_nets} {
      continue
    }
    dict lappend seen [$net getName] $iterm
  }
}
set tied 0
dict for {name slice_pins} $seen {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "repeaters: net $name has no driver"
  }
  set terms [net_terms $net]
  if {[is_slice_pin $driver]} {
    # A slice output that its view gives no arc is tied inside the slice (result bits 31:29; punt beat bits
    # 63:55, which the punt merge no longer reads), and needs no repeater. The sign-off's activity netlist turned such a buffered constant run into a
    # wire driving itself (acc_31), and its power run did not build.
    set sta_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$sta_pin ne "" && [llength [get_timing_edges -to $sta_pin]] == 0} {
      $net setDoNotTouch 1
      incr tied
      continue
    }
    set far {}
    foreach term $terms {
      if {$term ne $driver} {
        lappend far $term
      }
    }
    lappend runs [list $net $driver $far]
    continue
  }
  if {[llength $terms] == 2} {
    lappend runs [list $net [lindex $slice_pins 0] [list $driver]]
    continue
  }
  lassign [centre_of $driver] x y
  foreach pin $slice_pins {
    set buffer [new_buffer branch_$branches $x $y]
    set copy [odb::dbNet_create $block branch_${branches}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $copy
    $pin disconnect
    $pin connect $copy
    lappend runs [list $copy $pin [list [$buffer findITerm A]]]
    incr branches
  }
}

# runs from the slice pins
set cut_runs 0
set repeaters 0
set longest 0.0
foreach run $runs {
  lassign $run net near far_terms
  set far_x 0.0
  set far_y 0.0
  foreach term $far_terms {
    lassign [centre_of $term] x y
    set far_x [expr {$far_x + $x / [llength $far_terms]}]
    set far_y [expr {$far_y + $y / [llength $far_terms]}]
  }
  if {[string match *dbITerm* $near] && [is_slice_pin $near]} {
    set strip [slice_strip $near]
  } else {
    set strip [expr {$far_y > $outline(middle) ? "north" : "south"}]
  }
  lassign [centre_of $near] x y
  set points [plan_way $x $y $far_x $far_y $strip]
  set longest [expr {max($longest, [way_length $points])}]
  set added [cut_run $net $near $far_terms $points]
  if {$added > 0} {
    incr cut_runs
    incr repeaters $added
  }
}

# port gate closing, a branch from the reset control for each gate
# The walk goes back from each gate flip-flop's data pin through the inverters and buffers of its own gate.
set gate_runs 0
foreach inst [$block getInsts] {
  if {![string match u_gate_*/open* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set gate [lindex [split [$inst getName] /] 0]
  set load [$inst findITerm D]
  while 1 {
    set driver [net_driver [$load getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      break
    }
    set cell [$driver getInst]
    if {![string match $gate/* [$cell getName]] || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      break
    }
    set load [$cell findITerm A]
  }
  set net [$load getNet]
  if {$driver eq "" || [llength [net_terms $net]] == 2} {
    continue
  }
  lassign [centre_of $driver] x y
  set buffer [new_buffer branch_$branches $x $y]
  set copy [odb::dbNet_create $block branch_${branches}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $copy
  $load disconnect
  $load connect $copy
  incr branches
  lassign [centre_of $load] gate_x gate_y
  set strip [expr {$gate_y > $outline(middle) ? "north" : "south"}]
  set points [plan_way $x $y $gate_x $gate_y $strip]
  incr repeaters [cut_run $copy [$buffer findITerm Y] [list $load] $points]
  incr gate_runs
}

# strong drivers
# The resizer leaves a dont_touch net's driver as it is, and a NOR2x1 or a port's BUFx2 on a piece of 100 um gave
# up to 400 ps of slew (acc_30's global route). A buffer driving a piece becomes a BUFx12f, and any other top cell
# gets a BUFx12f beside it.
set strengthened 0
set driver_buffers 0
foreach net $::all_pieces {
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver] || [is_slice_pin $driver]} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx(12f|16f|24)_} $master]} {
    continue
  }
  if {[regexp {^BUFx} $master]} {
    $inst swapMaster $::repeater_master
    incr strengthened
    continue
  }
  $net setDoNotTouch 0
  lassign [centre_of $inst] x y
  set buffer [new_buffer driver_buffer_$driver_buffers $x $y]
  set run [odb::dbNet_create $block driver_buffer_${driver_buffers}_net]
  foreach term [net_terms $net] {
    if {$term ne $driver} {
      connect_term $term $run
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $run
  $net setDoNotTouch 1
  $run setDoNotTouch 1
  incr driver_buffers
}
puts "repeaters: $strengthened buffers made BUFx12f and $driver_buffers BUFx12f added beside other drivers of pieces"

if {$::cuts + $branches > 0} {
  global_connect
}
puts "repeaters: $tied tied slice outputs left without repeaters"
puts [format "repeaters: %d slice runs, %d branch buffers, %d runs cut by %d %s, longest way %.1f um,\
  %d port gate branches" [llength $runs] $branches $cut_runs $repeaters $repeater_master_name $longest $gate_runs]
