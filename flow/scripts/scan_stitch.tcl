# Chains are stitched by location after the first global placement: each takes a horizontal band of flops,
# runs west along its lower half and back east along its upper half, so both ends sit near the scan pins on
# the east edge. SDFH has only QN, so every stage inverts the shifted bit; the order written to
# scan_chains.txt gives the parity that a shift test must expect.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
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

# A synchronizer's first stage feeds exactly one flop and nothing else. It is recognised by name (both stages
# inside a synchronizer) or by structure (D straight from an input port).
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

# drop the tie-off that drove a scan output in the RTL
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
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Within a band the flops go by columns of scan_column um, and inside a column those of one clock net (a clock
# gate's output or the clock) follow one another, so that few links join two gated trees. Stitched by x alone,
# nearly every link of the output store joined two of its 32 gated trees, and hold repair at the tree step put
# about 2,400 buffers on its scan inputs (slice runs 34 and 36).
set scan_column [expr {20.0 * [$block getDbUnitsPerMicron]}]
set records {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set clock [[$inst findITerm CLK] getNet]
    set domain [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    lappend records [list $x [expr {([$box yMin] + [$box yMax]) / 2}] $inst [expr {int($x / $scan_column)}] $domain]
  }
}
set total [llength $records]
if {$total < $chain_count} {
  error "scan: $total flops for $chain_count chains"
}
set records [lsort -integer -index 1 $records]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set band [lrange $records $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set westward [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set westward [lsort -integer -decreasing -index 3 [lsort -index 4 $westward]]
  set eastward [lsort -integer -increasing -index 0 [lrange $band $half end]]
  set eastward [lsort -integer -increasing -index 3 [lsort -index 4 $eastward]]
  set order [lmap record [concat $westward $eastward] {lindex $record 2}]

  # never end on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  set end $last
  while {$end >= 0 && [is_first_stage [lindex $order $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  if {$end != $last} {
    set moved [lindex $order $end]
    set order [linsert [lreplace $order $end $end] $last $moved]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set si [$flop findITerm SI]
    $si connect $previous
    set previous [output_net $flop]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL"} {
    remove_dead_driver $tie_net
  }

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  puts "scan: chain $chain has [llength $order] flops"
}
close $report
