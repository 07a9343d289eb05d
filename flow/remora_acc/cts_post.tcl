set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eval [exec python3 $::env(ACC_DIR)/outline.py tcl]

# register tree root and the delay buffers that the tree builder put ahead of it, nearest the root first
set register_root [$block findInst clkbuf_regs_0_clk]
if {$register_root eq "NULL"} {
  error "cts: no register tree root clkbuf_regs_0_clk"
}
set delay_buffers {}
set split [[$register_root findITerm A] getNet]
while {[set output [$split getFirstOutput]] ne "NULL" && [string match delaybuf_* [[$output getInst] getName]]} {
  lappend delay_buffers [[$output getInst] getName]
  set split [[[$output getInst] findITerm A] getNet]
}

# clock of slices 0 and 2
# Their clock pins face the vertical channel, 170 um and more from any row near the top region, and the macro tree
# reached them with about 300 ps of slew. Each pin now has a buffer in the strip at the channel's end (slice 2 the
# south strip, slice 0 the north strip), fed along the strips from the net where the macro and register trees part,
# ahead of any delay buffers, so that the two stages do not make these slices late against the registers.
proc clock_buffer {name feed x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}
set strip_x [expr {$outline(arm) - $outline(margin) - 1.5}]
set south_y [expr {$outline(margin) + 1.0}]
set north_y [expr {$outline(height) - $outline(margin) - 1.5}]
foreach {slice path} [list u_slice2 [list $strip_x $south_y $outline(column) $south_y] \
  u_slice0 [list $strip_x $north_y $outline(column) $north_y]] {
  set pin [[$block findInst $slice] findITerm clk]
  set net $split
  $pin disconnect
  set stage 0
  foreach {x y} $path {
    set net [clock_buffer clkbuf_${slice}_$stage $net $x $y]
    incr stage
  }
  $pin connect $net
}

proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# leaf buffers of the register tree
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst getFirstOutput] getNet]
    if {$out eq "NULL"} {
      continue
    }
    foreach load [$out getITerms] {
      if {[is_register_clock $load]} {
        lappend leaves $inst
        break
      }
    }
    lappend nets $out
  }
}
if {[llength $leaves] == 0} {
  error "cts: no leaf buffer of the clk tree drives a register"
}

# punt queue macros on the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer,
# so that it is clocked at about the latency of the registers around it.
set added 0
foreach {inst_name pin_name} $::queue_clock_pins {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "cts: $inst_name/$pin_name has no shape"
  }
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_queue_$added]
  $buffer setLocation [expr {$pin_x - 3000}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_queue_$added]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin_name] connect $net
  puts [format "cts: %s/%s on clkbuf_queue_%d, fed like %s, %.1f um away" $inst_name $pin_name $added \
    [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr added
}
global_connect

# slices against the registers
# The tree builder balances the slices' pins with the insertion delay of their views, but by their mean, and
# slices 1 and 3 came out 30 to 100 ps ahead of the registers, which cost res_ready 60 ps. Its delay buffers ahead of
# the registers come off while the registers are later than every slice's own registers (pin arrival and insertion
# delay, slow corner), and a slice that is still more than 10 ps ahead gets buffers in front of its clock pin.
set view [open [lindex $::env(SLICE_LIBS) 0]]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> insertion]} {
  error "cts: no clock tree arc in [lindex $::env(SLICE_LIBS) 0]"
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] ne "reg_clk"} {
      set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc slice_arrival {slice insertion} {
  return [expr {[get_property [get_pins $slice/clk] arrival_max_rise] + $insertion}]
}

# one buffer more in front of a slice's clock pin
proc pad_clock {pin index} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_pad_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  set net [odb::dbNet_create $block clknet_pad_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  estimate_parasitics -placement
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set removed 0
while {[llength $delay_buffers] > 0
  && [mean_register_arrival] > [tcl::mathfunc::max {*}[lmap slice $slices {slice_arrival $slice $insertion}]] + 15} {
  remove_buffers [list [lindex $delay_buffers end]]
  set delay_buffers [lrange $delay_buffers 0 end-1]
  estimate_parasitics -placement
  incr removed
}
set registers [mean_register_arrival]
set padding 0
foreach slice $slices {
  set pin [[$block findInst $slice] findITerm clk]
  while {[slice_arrival $slice $insertion] < $registers - 10 && $padding < 40} {
    pad_clock $pin $padding
    incr padding
  }
}

puts [format "cts: %d delay buffers removed, %d added at slice pins, registers at %.1f ps" $removed $padding $registers]
foreach slice $slices {
  puts [format "cts: %s registers at %.1f ps" $slice [slice_arrival $slice $insertion]]
}

# timing repair with the tree in place
# The SDC is read again, so that the port budgets count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ACC_SDC)
estimate_parasitics -placement

# A slice whose inputs are worse off than its outputs is clocked later still, by up to half the difference. The
# inputs that cross the channels unbuffered (res_ready above all) get no other help.
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
foreach slice $slices {
  set pin [[$block findInst $slice] findITerm clk]
  set first $padding
  while {$padding < $first + 6} {
    set inputs [worst_slack -to [get_cells $slice]]
    set outputs [worst_slack -from [get_cells $slice]]
    if {$inputs > $outputs - 40} {
      break
    }
    pad_clock $pin $padding
    incr padding
  }
  puts [format "cts: %s worst input slack %.1f ps, worst output slack %.1f ps" $slice \
    [worst_slack -to [get_cells $slice]] [worst_slack -from [get_cells $slice]]]
}

report_clock_skew -setup
report_clock_skew -hold
repair_timing_helper -setup

# hold repair with delay cells
# The platform's *xp* pattern bars the HB delay cells, and hold repair then strung up to five BUFx2 on each slice
# descriptor input and queue write data pin. They are freed for this repair only, which halved the hold cells.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

source $::env(ACC_DIR)/fence_members.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
