# Each chain takes a column of the top region, north along its west half and back south along its east half, so
# that both ends lie by the chain pins on the south edge. The reg_clk flops all go to the last chain, behind a
# lockup latch, and no other chain changes clock. SDFH has only QN, so every stage inverts the shifted bit.
set block [ord::get_db_block]
set db [ord::get_db]
set first_chain 32
set chain_count 4
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# port that clocks a flip-flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "" || ![is_buffer_or_inverter $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan: no clock port reaches [$inst getName]"
}

# flops whose D pins a net reaches, through buffers and inverters
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_buffer_or_inverter $inst]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_flops $out]
      }
    }
  }
  return $found
}

proc driven_by_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_buffer_or_inverter $inst]} {
      set in [[$inst findITerm A] getNet]
      return [expr {$in ne "NULL" && [driven_by_port $in]}]
    }
  }
  return 0
}

# A synchronizer's first stage feeds one flop and nothing else, and is recognised by name or by its D coming
# straight from an input port.
proc is_first_stage {inst} {
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  set next [next_flops $out]
  if {[llength $next] != 1 || [llength [$out getITerms]] != 2} {
    return 0
  }
  if {[string match -nocase *sync* [$inst getName]] && [string match -nocase *sync* [[lindex $next 0] getName]]} {
    return 1
  }
  set d [[$inst findITerm D] getNet]
  return [expr {$d ne "NULL" && [driven_by_port $d]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# north along the west half, south along the east half
proc column_order {records} {
  set records [lsort -integer -index 0 $records]
  set half [expr {[llength $records] / 2}]
  set north [lsort -integer -increasing -index 1 [lrange $records 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $records $half end]]
  return [concat $north $south]
}

# nearest neighbour tour from a point
proc tour {records x y} {
  set order {}
  while {[llength $records] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $records]} {incr index} {
      lassign [lindex $records $index] record_x record_y
      set distance [expr {abs($record_x - $x) + abs($record_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set record [lindex $records $best]
    lappend order $record
    set records [lreplace $records $best $best]
    lassign $record x y
  }
  return $order
}

# drop the tie cells and buffers that drove a scan output in the RTL
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# a buffer two rows in from a chain pin
proc pin_buffer {master name bterm input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# A hop of more than 20 um starts at a BUFx12f beside its flop, so that the long wire does not load the flop's own
# output. This serves the port gates, which lie far apart; the hops between them are cut along their ways at the
# end (below).
proc hop_net {driver net target} {
  global scan_hops
  set block [ord::get_db_block]
  lassign [centre $driver] x y
  lassign $target target_x target_y
  if {abs($target_x - $x) + abs($target_y - $y) <= 20 * [$block getDbUnitsPerMicron]} {
    return $net
  }
  set name scan_hop_[incr scan_hops]
  set buffer [odb::dbInst_create $block $::repeater_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set hop [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $hop
  return $hop
}

# flops by clock, and those that global placement left outside the top region (the port gates)
set fence [lindex [[$block findRegion top_region] getBoundaries] 0]
set inside {}
set outside {}
set register {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lassign [centre $inst] x y
  set record [list $x $y $inst]
  set port [clock_port $inst]
  if {$port eq "reg_clk"} {
    lappend register $record
  } elseif {$port ne "clk"} {
    error "scan: [$inst getName] is clocked from $port"
  } elseif {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
    lappend inside $record
  } else {
    lappend outside $record
  }
}
set total [expr {[llength $inside] + [llength $outside] + [llength $register]}]
set size [expr {$total / $chain_count}]
if {[llength $register] > $size} {
  error "scan: [llength $register] reg_clk flops do not fit one chain of $size"
}

# clk flops in columns by x, the last column short by the reg_clk flops
set inside [lsort -integer -index 0 $inside]
set columns {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {$size + ($chain < $total % $chain_count ? 1 : 0)}]
  if {$chain == 0} {
    incr count -[llength $outside]
  }
  if {$chain == $chain_count - 1} {
    set count [expr {[llength $inside] - $start}]
  }
  lappend columns [lrange $inside $start [expr {$start + $count - 1}]]
  incr start $count
}

set ::scan_hops 0
set report [open $::env(RESULTS_DIR)/scan_chains_acc.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_chain + $chain}]
  set order [column_order [lindex $columns $chain]]

  # The first chain visits the port gates at its north end, between its two legs.
  if {$chain == 0 && [llength $outside] > 0} {
    set turn [expr {[llength $order] / 2}]
    lassign [lindex $order [expr {$turn - 1}]] x y
    set order [linsert $order $turn {*}[tour $outside $x $y]]
  }
  set order [lmap record $order {lindex $record 2}]

  # the reg_clk flops follow a lockup latch on clk, which holds the last clk bit for half a cycle
  set lockup ""
  if {$chain == $chain_count - 1 && [llength $register] > 0} {
    # The latch's D is no scan pin, so in the func mode it is a second load of the flop before it, which therefore
    # may not be a synchronizer's first stage (run acc_18 ended chain 35's clk part on one).
    set before [expr {[llength $order] - 1}]
    while {$before >= 0 && [is_first_stage [lindex $order $before]]} {
      incr before -1
    }
    if {$before < 0} {
      error "scan: chain $bit has no clk flop that may feed its lockup latch"
    }
    if {$before != [llength $order] - 1} {
      set moved [lindex $order $before]
      set order [linsert [lreplace $order $before $before] end $moved]
    }
    set tail [lmap record [column_order $register] {lindex $record 2}]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$bit]
    lassign [centre [lindex $order end]] x_from y_from
    lassign [centre [lindex $tail 0]] x_to y_to
    $lockup setLocation [expr {($x_from + $x_to) / 2}] [expr {($y_from + $y_to) / 2}]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [[$block findBTerm clk] getNet]
    lappend order $lockup {*}$tail
  }

  # never end on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  set end $last
  while {$end >= 0 && ([lindex $order $end] eq $lockup || [is_first_stage [lindex $order $end]])} {
    incr end -1
  }
  if {$end < 0 || ($lockup ne "" && $end < [lsearch $order $lockup])} {
    error "scan: chain $bit has no flop that may end it"
  }
  if {$end != $last} {
    set moved [lindex $order $end]
    set order [linsert [lreplace $order $end $end] $last $moved]
  }

  # scan_in through a buffer
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_chain_in_$bit"]
  pin_buffer $port_buffer scan_buf_in_$bit $scan_in $port_net $previous
  set driver ""
  foreach inst $order {
    if {$driver ne ""} {
      set previous [hop_net $driver $previous [centre $inst]]
    }
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $previous
    } else {
      [$inst findITerm SI] connect $previous
    }
    set previous [output_net $inst]
    set driver $inst
  }

  # scan_out through a buffer, in place of the RTL's tie
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    remove_dead_driver $tie_net
  }
  set port_net [odb::dbNet_create $block "scan_out\[$bit\]"]
  $scan_out connect $port_net
  lassign [$scan_out getFirstPinLocation] found x y
  set previous [hop_net $driver $previous [list $x $y]]
  pin_buffer $port_buffer scan_buf_out_$bit $scan_out $previous $port_net

  puts $report "chain [expr {$bit}] scan_in\[$bit\] scan_out\[$bit\] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $bit has [llength $order] cells, [llength [lsearch -all -glob [lmap inst $order {$inst getName}] u_gate_*]] port gates"
}
close $report

# hops along their ways
# The chain visits the nine port gates at the die's edges, and its hops between them run up to 600 um. Left to the
# resizer, one of them reached 479 ps of slew at SS in acc_31's sign-off (a BUFx24 that global route's repair put on
# about 300 um a side). Each hop is cut like a slice run, every repeater_piece um of its planned way through the
# strips (repeaters.tcl). Its pieces stay open to the resizer, so that hold repair can still add delay on them.
set hop_repeaters 0
set hop_pieces 0
for {set hop 1} {$hop <= $::scan_hops} {incr hop} {
  set buffer [$block findInst scan_hop_$hop]
  set output [$buffer findITerm Y]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "scan: hop scan_hop_$hop has [llength $loads] loads"
  }
  lassign [centre_of $buffer] x0 y0
  lassign [centre_of [lindex $loads 0]] x1 y1
  set strip [expr {($y0 + $y1) / 2.0 > $outline(middle) ? "north" : "south"}]
  set first [llength $::all_pieces]
  incr hop_repeaters [cut_run $net $output $loads [plan_way $x0 $y0 $x1 $y1 $strip]]
  foreach piece [lrange $::all_pieces $first end] {
    $piece setDoNotTouch 0
    incr hop_pieces
  }
  set ::all_pieces [lrange $::all_pieces 0 [expr {$first - 1}]]
}
if {$hop_repeaters > 0} {
  global_connect
}
puts "scan: $::scan_hops hops, cut into $hop_pieces pieces by $hop_repeaters repeaters"
