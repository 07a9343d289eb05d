set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eval [exec python3 $::env(ACC_DIR)/outline.py tcl]

# register tree root
set split [[$block findBTerm clk] getNet]
set roots {}
foreach iterm [$split getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] == 0} {
  error "cts: no register tree root on [$split getName]"
}

# The tree builder gives the clock gates a tree of their own beside the registers' and balances the two from the
# clock port's net, so that net has two roots. One BUFx24 between them joins them, and the steps below treat it as
# the register tree's root.
if {[llength $roots] > 1} {
  set join_x 0
  set join_y 0
  foreach root $roots {
    lassign [$root getLocation] x y
    incr join_x $x
    incr join_y $y
  }
  set join_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_join]
  $join_buffer setLocation [expr {$join_x / [llength $roots]}] [expr {$join_y / [llength $roots]}]
  $join_buffer setPlacementStatus PLACED
  set joined [odb::dbNet_create $block clknet_join]
  $joined setSigType CLOCK
  foreach root $roots {
    set input [$root findITerm A]
    $input disconnect
    $input connect $joined
  }
  [$join_buffer findITerm A] connect $split
  [$join_buffer findITerm Y] connect $joined
  puts "cts: [join [lmap root $roots {$root getName}] { and }] joined behind clkbuf_join"
  set roots [list $join_buffer]
}
set register_root [lindex $roots 0]

# One BUFx24 beside the clock port drives the register tree's root and every chain, since the port's own driver
# gave 362 ps of slew into fourteen loads (acc_30's first global route).
set clock_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_root]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
$clock_root setLocation $port_x [expr {$port_y + round(1.0 * $dbu)}]
$clock_root setPlacementStatus PLACED
set root_input [$register_root findITerm A]
$root_input disconnect
[$clock_root findITerm A] connect $split
set split [odb::dbNet_create $block clknet_root]
$split setSigType CLOCK
[$clock_root findITerm Y] connect $split
$root_input connect $split

# repeaters on the root's wire
# The root's net ran 84 um from the clock port to the register tree's root, where the slices' chains start too, and
# sign-off's extraction of the clean-checkout run of 724dad4 read 62.9 ps of slew at SS at its five loads. A
# BUFx24 every root_piece um brings each piece under the 60 ps clock-path limit. Registers, slices and gates all
# hang behind them, so the balance below is not moved.
set root_piece 45.0
lassign [[$clock_root findITerm Y] getAvgXY] found from_x from_y
lassign [$root_input getAvgXY] found to_x to_y
set root_length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
set root_pieces [expr {max(1, int(ceil($root_length / $root_piece)))}]
for {set piece 1} {$piece < $root_pieces} {incr piece} {
  set fraction [expr {double($piece) / $root_pieces}]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_root_$piece]
  $repeater setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
    [expr {round($from_y + $fraction * ($to_y - $from_y))}]
  $repeater setPlacementStatus PLACED
  $root_input disconnect
  [$repeater findITerm A] connect $split
  set split [odb::dbNet_create $block clknet_root_$piece]
  $split setSigType CLOCK
  [$repeater findITerm Y] connect $split
  $root_input connect $split
}
puts [format "cts: %d repeaters on the %.1f um from the clock root to the register tree" [expr {$root_pieces - 1}] \
  $root_length]

# reg_clk port buffer
# The tree builder's root buffer of reg_clk stands among its registers, 55 um from the port in the run of
# 724dad4, and the port's driver, a BUFx2, reached it with 62.2 ps of slew at SS in sign-off's extraction.
source [file join [file dirname [info script]] .. scripts clock_tree.tcl]
lassign [buffer_clock_port reg_clk reg_port BUFx12_ASAP7_75t_L 40.0] stages length
puts [format "cts: %d buffers on the %.1f um from the reg_clk port to its root" $stages $length]

# clock of the slices and the port gates
# Each slice's clock pin faces its strip, and each port gate stands beside its ports. Each pin gets a chain of its
# own along the planned way (ways.tcl) from the register tree's root, a BUFx16f every 60 um at most. The slices'
# chains are fed from the clock root's net, the gates' behind the register tree's delay buffers (below). With
# pieces of up to 80 um, sign-off's extraction of the clean-checkout run of 724dad4 read up to 64.7 ps of slew at
# SS at the far end of the longest (76.7 um on slice 0's chain).
source $::env(ACC_DIR)/ways.tcl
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
set clock_piece 60.0
set ::chain_length [dict create]
lassign [centre_of [$register_root findITerm A]] root_x root_y
proc chain_site {sink points distance piece} {
  set found [row_point $points $distance [expr {$piece / 3}]]
  if {$found eq ""} {
    set found [nearest_row_point {*}[way_point $points $distance] 20.0]
    if {$found ne ""} {
      lappend found $distance
    }
  }
  if {$found eq ""} {
    error "cts: no row within reach of $distance um on the clock way of $sink"
  }
  return $found
}
proc clock_chain {sink pin feed root_x root_y piece} {
  upvar outline outline
  lassign [centre_of $pin] pin_x pin_y
  set strip [expr {$pin_y > $outline(middle) ? "north" : "south"}]
  set points [lreverse_points [plan_way $pin_x $pin_y $root_x $root_y $strip]]
  set length [way_length $points]
  set count [expr {max(1, int(ceil($length / $piece)))}]
  set sites {}
  for {set stage 0} {$stage < $count} {incr stage} {
    lappend sites [chain_site $sink $points [expr {$length * $stage / $count}] $piece]
  }

  # Where the way runs where there are no rows, a buffer can land up to a third of a piece from its even spacing.
  # In the clean-checkout run of f971fed six first or second pieces came out 76.7 to 80.2 um long, and the far end
  # of one of them (clkbuf_u_gate_res1_1/A) read 62.7 ps at SS. A piece of a port gate's chain longer than 1.2
  # pieces gets a buffer halfway along the way; the gate's tap, chosen below, takes up its delay. A slice's chain
  # keeps its pieces, since one more buffer there moved the registers' mean by 23 ps and setup at the tree step from
  # -15.8 to -45.0 ps (at u_reg_target/rp_rdata) in a trial on that run's placement.
  set split {}
  foreach site $sites next [concat [lrange $sites 1 end] [list [list $pin_x $pin_y $length]]] {
    lappend split $site
    if {[string match u_gate_* $sink] && abs([lindex $next 0] - [lindex $site 0]) + abs([lindex $next 1] - [lindex $site 1]) > 1.2 * $piece} {
      lappend split [chain_site $sink $points [expr {([lindex $site 2] + [lindex $next 2]) / 2.0}] $piece]
    }
  }
  set net $feed
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  set stage 0
  foreach site $split {
    set net [clock_buffer clkbuf_${sink}_$stage $net {*}[lrange $site 0 1]]
    incr stage
  }
  set count [llength $split]
  $pin connect $net
  dict set ::chain_length $sink $length
  puts [format "cts: %s clock by a way of %.1f um, %d buffers" $sink $length $count]
}

set gate_pins {}
foreach {name pin_name} $::far_clock_pins {
  set pin [[$block findInst $name] findITerm $pin_name]
  if {[string match u_gate_* $name]} {
    lappend gate_pins [lindex [split $name /] 0] $pin
  } else {
    clock_chain $name $pin $split $root_x $root_y $clock_piece
  }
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

# register tree nets that fan out to many buffers
# In the clean-checkout run of 724dad4 the tree builder's clknet_2_0_0_clk drove 17 leaf buffers over 62 um and
# clknet_2_3_0_clk 14 over 46 um (half-perimeter of the loads), and sign-off's extraction read up to 67.3 ps of
# slew at SS at their far leaves. A net with copy_loads or more buffer loads over copy_spread um gets a copy of its
# driver for the farther half of them (copy_clock_driver), as in the slice, and any other load (a dummy load of the
# tree builder) stays on the driver. In the first trial of this step the leaf net that also fed a queue macro's
# buffer carried a dummy load, which kept it out, and the flow's extraction read 59.9 ps at its farthest leaves
# (11 buffers over 69 um). The copies come before the balance.
set copy_loads 10
set copy_spread 40.0
set copied 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set found [clock_net_buffers $net 0]
  if {[llength $found] == 0 || [llength [lindex $found 1]] < $copy_loads} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [lindex $found 1] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$spread >= $copy_spread} {
    copy_clock_driver {*}$found $copied
    incr copied
  }
}
puts "cts: $copied clock drivers copied"
global_connect

# slices against the registers
# A slice's registers are clocked at its pin's arrival plus their mean latency inside the slice, which the slice's
# views give (views.tcl; the placed slice's views give only the earliest and latest register, and their midpoint
# stands in). The port budgets count from the mean over every register of the block, the slices' too, so the
# register tree gets BUFx4 delay buffers ahead of its root until its mean arrival is within 12 ps of the slices'
# mean (slow corner), and a slice that is more than 10 ps ahead of the registers gets buffers in front of its clock
# pin. Balanced against the view's latest register instead, acc_31's registers were 62 ps ahead of the block's
# mean at SS and 65 ps at FF in flat timing, which missed hold at FF on the port gates' outputs.
set slice_lib [lindex $::env(SLICE_LIBS) 0]
set latency_file [file rootname $slice_lib].latency
if {[file exists $latency_file]} {
  set channel [open $latency_file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_register_clock_latency_ps ([-0-9.]+)} $text -> insertion]} {
    error "cts: no mean register clock latency in $latency_file"
  }
  puts "cts: slice registers' mean clock latency $insertion ps ($latency_file)"
} else {
  set view [open $slice_lib]
  set text [read $view]
  close $view
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> earliest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> latest]} {
    error "cts: no clock tree arc in $slice_lib"
  }
  set insertion [expr {($earliest + $latest) / 2.0}]
  puts "cts: note: no $latency_file, the slice registers' latency taken as $insertion ps, midway between\
    the view's earliest and latest"
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match u_gate_* [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] ne "reg_clk"} {
      set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc slice_arrival {slice insertion} {
  return [expr {[get_property [get_pins $slice/clk] arrival_max_rise] + $insertion}]
}

# After an edit the arrivals are searched again with a path search at the slow corner. Read from the pin
# properties after estimate_parasitics alone, or after a full timing update, the slices' arrivals stayed up to
# 153 ps short of what a path search, or the saved tree loaded afresh, then gave (acc_33's first trees).
proc refresh_arrivals {} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  find_timing_paths -path_delay max -corner slow -group_path_count 1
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
  refresh_arrivals
}

# The SDC is read again before the balancing, so that the arrivals are measured with its drivers and derates, and
# the port budgets count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ACC_SDC)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
refresh_arrivals
set register_delay 0
set root_input [$register_root findITerm A]
proc add_register_delay {} {
  # the hook's own variables, since ORFS sources it inside a procedure
  upvar 1 register_delay register_delay register_root register_root root_input root_input block block
  # The buffers stand in a block of eight rows beside the root, one row apart: stacked on the root, legalization
  # spread them and moved the registers 34 ps later than the tree had measured (acc_34).
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbuf_delay_$register_delay]
  lassign [$register_root getLocation] root_x root_y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [expr {$root_x - (1 + $register_delay / 8) * [$master getWidth]}] \
    [expr {$root_y + ($register_delay % 8 - 4) * $row_height}]
  $buffer setPlacementStatus PLACED
  set feed [$root_input getNet]
  $root_input disconnect
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_delay_$register_delay]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $root_input connect $net
  estimate_parasitics -placement
  refresh_arrivals
  incr register_delay
}
proc slice_mean {slices insertion} {
  set arrivals [lmap slice $slices {slice_arrival $slice $insertion}]
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
}
# The slices first: each is padded to within 10 ps of the latest, so that every slice's ports count from about
# the same arrival (acc_33's first tree left them over 96 ps, and slice 2's descriptors missed setup at global
# route by 158 ps against registers balanced to their mean). Then the registers follow the slices' mean.
set padding 0
set latest [tcl::mathfunc::max {*}[lmap slice $slices {slice_arrival $slice $insertion}]]
foreach slice $slices {
  set pin [[$block findInst $slice] findITerm clk]
  while {[slice_arrival $slice $insertion] < $latest - 10 && $padding < 40} {
    pad_clock $pin $padding
    incr padding
  }
}
while {[mean_register_arrival] < [slice_mean $slices $insertion] - 12 && $register_delay < 60} {
  add_register_delay
}
puts [format "cts: slices padded by %d buffers, %d delay buffers, registers at %.1f ps, slices' mean %.1f ps (%s)" \
  $padding $register_delay [mean_register_arrival] [slice_mean $slices $insertion] \
  [join [lmap slice $slices {format %.1f [slice_arrival $slice $insertion]}] " "]]
set slice_mean [slice_mean $slices $insertion]

# timing repair with the tree in place

# Each slice's worst input and output slack, for the log. A slice whose inputs were worse off than its outputs
# was once clocked later still (acc_22 to acc_31). Flat timing counts the port budgets from the mean over every
# register, the slices' too, which follows the slices, so such padding bought the ports nothing there, and
# balanced against it the top's registers stood 62 ps ahead of the block's mean (acc_31).
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
foreach slice $slices {
  puts [format "cts: %s worst input slack %.1f ps, worst output slack %.1f ps" $slice \
    [worst_slack -to [get_cells $slice]] [worst_slack -from [get_cells $slice]]]
}

# A delay buffer moves the registers by about 30 ps at SS, so the last one stays only if it brings them nearer the
# slices' mean: acc_33's first tree overshot by 41 ps.
puts [format "cts: before the final balance, registers at %.1f ps, slices' mean %.1f ps" [mean_register_arrival] \
  [slice_mean $slices $insertion]]
proc remove_register_delay {} {
  upvar 1 register_delay register_delay root_input root_input block block
  incr register_delay -1
  set buffer [$block findInst clkbuf_delay_$register_delay]
  set feed [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $root_input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $root_input connect $feed
  refresh_arrivals
}
while {$register_delay < 60} {
  set target [slice_mean $slices $insertion]
  set before [mean_register_arrival]
  if {$before >= $target - 12} {
    break
  }
  add_register_delay
  if {abs([mean_register_arrival] - $target) > abs($before - $target)} {
    remove_register_delay
    break
  }
}
puts [format "cts: %d delay buffers, registers at %.1f ps, slices' mean %.1f ps" $register_delay \
  [mean_register_arrival] [slice_mean $slices $insertion]]

# port gates
# The gates are port registers, so each must be clocked within the port skew limit of the registers' mean. Fed
# ahead of the register tree's delay buffers they were clocked 370 ps early (acc_31's first tree), and fed behind
# them, 238 ps late at u_gate_res1, by the latency of their own chains (acc_31's sign-off). Each chain is built from
# the clock root's net and then moved to the tap of the delay chain that brings its pin nearest the registers' mean.
set taps [list $split]
set tap_net $split
while 1 {
  set next ""
  foreach iterm [$tap_net getITerms] {
    if {[string match clkbuf_delay_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend taps $next
  set tap_net $next
}
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return 0.0
}
set registers [mean_register_arrival]
foreach {sink pin} $gate_pins {
  clock_chain $sink $pin $split $root_x $root_y $clock_piece
}
estimate_parasitics -placement
refresh_arrivals
# While the nine chains hang on the root's net, they slow it and everything behind it (by 38 ps in acc_34's tree),
# which they no longer do once at their taps, so the taps' arrivals are taken less that shift.
set shift [expr {[mean_register_arrival] - $registers}]
# A gate's chain starts with a BUFx16f, whose input loaded the delay buffer at its tap so much that the nine taps
# moved the registers by 50 ps (acc_34's tree). Each tap that a chain takes therefore gets one BUFx4 of its own,
# which the chains there share, and whose delay, one step of the delay chain, the choice of the tap counts in.
set step [expr {([net_arrival [lindex $taps end]] - [net_arrival [lindex $taps 0]]) / max(1, [llength $taps] - 1)}]
set tap_buffers [dict create]
foreach {sink pin} $gate_pins {
  set first [$block findInst clkbuf_${sink}_0]
  set gate_pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  set latency [expr {[get_property $gate_pin arrival_max_rise] - [net_arrival $split]}]
  set best $split
  set best_arrival [expr {[net_arrival $split] - $shift + $latency}]
  foreach tap [lrange $taps 1 end] {
    set arrival [expr {[net_arrival $tap] - $shift + $step + $latency}]
    if {abs($arrival - $registers) < abs($best_arrival - $registers)} {
      set best $tap
      set best_arrival $arrival
    }
  }
  if {$best ne $split} {
    set name [$best getName]
    if {![dict exists $tap_buffers $name]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_tap_[dict size $tap_buffers]]
      $buffer setLocation {*}[$register_root getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      set net [odb::dbNet_create $block clknet_tap_[dict size $tap_buffers]]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      dict set tap_buffers $name $net
    }
    set input [$first findITerm A]
    $input disconnect
    $input connect [dict get $tap_buffers $name]
    refresh_arrivals
  }
  puts [format "cts: %s fed from %s, about %.1f ps against the registers' %.1f ps" $sink [$best getName] \
    $best_arrival $registers]
}
foreach {sink pin} $gate_pins {
  puts [format "cts: %s clocked at %.1f ps" $sink \
    [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]]
}
estimate_parasitics -placement
refresh_arrivals
set registers [mean_register_arrival]
puts [format "cts: %d delay buffers ahead of the register tree, %d added at slice pins, registers at %.1f ps" \
  $register_delay $padding $registers]
foreach slice $slices {
  puts [format "cts: %s registers at %.1f ps" $slice [slice_arrival $slice $insertion]]
}

# final trim
# The balance above is measured before legalization. In the saved tree of the clean-checkout run of 0324ad1 the
# registers then read 21 ps later than this step had measured, the slices did not move, and the gates of the result
# ports stood 31 to 44 ps ahead of the registers' mean (the tap step of about 30 ps, and the chains' loads), which
# is where the routed layout kept them: sign-off then read 92 ps of port skew at u_gate_res2, and the slices 17 to
# 45 ps ahead of the registers gave setup -12.1 ps at slice 1's inputs and hold -10.6 ps in flat timing. So the tree
# is legalized here first, and then each slice and each gate that is clocked ahead of its target gets buffers, one at a
# time in front of its clock pin, kept only where it brings the pin nearer the target.
# The target is the registers' mean, with two corrections that acc_36 (this trim on that run's placement, routed,
# sign-off's parasitics) measured:
# - A chain's 80 um pieces ran 2.3 ps each faster routed than this step's placement estimate (mean over the 13
#   chains, from the trim to the routed layout; routed R about 14 ohm/um against M5's 19 in the estimate), so a
#   sink's target is later by 2.3 ps for each 80 um of its chain's way. The gain is taken per length since it comes
#   from the wire's resistance; with pieces of 60 um it is not yet measured.
# - Sign-off judges a port register's clock by its early arrival, 5% derated (res0's gate: 695 ps nominal, 652.9 ps
#   judged, against a mean of 728.4 ps), so a port gate that stands at the mean is judged about 43 ps early against
#   the 56 ps limit, and one 27 ps late about as far the other way. The gates aimed 8 ps after the mean, the middle
#   of that window, and now aim 38 ps after it: routing moves every gate earlier against the registers than this
#   step's estimate, by 55 to 74 ps in the clean-checkout run of 724dad4 (worst port skew 53.3 ps at u_gate_desc1)
#   and by 61 to 100 ps in acc_40, whose registers are mostly clock gated (78.8 ps at u_gate_desc1). The extra 30 ps
#   take acc_40's gates back to about where 724dad4's stood.
# - The slices aimed 15 ps after the registers' mean, and now 27 ps: routing moved them 51 to 62 ps earlier against
#   the registers than this step's estimate in the run of 724dad4, and 59 to 80 ps in acc_40. In the
#   clean-checkout run of 8dc8f8e, trimmed to the mean, the
#   flat mean (every register of the block, the slices' 23,900 among them) stood 37 ps ahead of the top's
#   registers' at SS, which took one scan input's hold in flat timing to -2.5 ps, and slice 1 at its target missed
#   setup at res1_ready by 23.7 ps at the top; acc_37, whose slices stood 10 to 23 ps after the mean, passed both.
#   The slices' outputs had 100 to 200 ps of setup in hand at the tree step, and the top's hold repair below sees
#   the later slice clock on their inputs.
set chain_gain_per_um [expr {2.3 / 80.0}]
set gate_offset 38.0
set slice_offset 27.0
detailed_placement
refresh_arrivals
set registers [mean_register_arrival]
proc sink_arrival {name pin insertion} {
  set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
  if {![string match u_gate_* $name]} {
    set arrival [expr {$arrival + $insertion}]
  }
  return $arrival
}
proc chain_pieces {name} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst clkbuf_${name}_$count] ne "NULL"} {
    incr count
  }
  return $count
}
# Each step tries one buffer of each size in trim_masters and keeps the one that brings the pin nearest its target,
# if any does. With BUFx2 alone the step was 20 to 27 ps, as coarse as the window: in the clean-checkout run of
# 8dc8f8e the trim left u_gate_desc1 11.9 ps ahead of its target, routing moved it 15 ps earlier, and sign-off read
# 62.3 ps of port skew there. The sizes' delays differ by a few ps (input load on the feeding net against drive).
# Each try times the whole top again (about 4 s), so the lists are short.
set trim_masters {BUFx2 BUFx4 BUFx6f}
# A buffer in front of the pin adds 20 ps at least, so a sink less than about 10 ps ahead of its target takes
# none (u_gate_desc1 stood 11.9 ps ahead in acc_38's and acc_39's trees). The finer step is the chain's last
# piece: a weaker drive into its wire of up to 60 um adds a few ps at a time. Each size is kept only if every pin
# that the piece drives, through a trim buffer or not, stays within 55 ps of slew at the slow corner in this
# estimate (the clock-pin limit is 60 ps at the typical corner, and the top's routed clock pins read 38.2 ps at
# most in the clean run of 8dc8f8e). In acc_39's tree u_gate_desc1's last piece gave 743.0 ps and 40.0 ps of slew
# as a BUFx16f, 740.6/41.9 as a BUFx12f, 747.3/45.5 as a BUFx10, 752.4/50.1 as a BUFx8, 745.9/54.3 as a BUFx6f and
# 756.7/61.9 as a BUFx5, against a target of 754.9 ps: a bound of 45 ps had left it where it was.
set chain_masters {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5}
proc chain_slew_ok {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if {$slew eq "" || $slew > 55.0} {
          return 0
        }
      }
    }
  }
  return 1
}
proc trim_insert {pin index master} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] clkbuf_trim_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  set net [odb::dbNet_create $block clknet_trim_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  refresh_arrivals
}
proc trim_remove {pin index} {
  set block [ord::get_db_block]
  set buffer [$block findInst clkbuf_trim_$index]
  set feed [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $pin connect $feed
}
set trims 0
set sinks {}
foreach slice $slices {
  lappend sinks $slice [[$block findInst $slice] findITerm clk]
}
lappend sinks {*}$gate_pins
set targets [dict create]
foreach {name pin} $sinks {
  set target [expr {$registers + $chain_gain_per_um * [dict get $::chain_length $name]}]
  if {[string match u_gate_* $name]} {
    set target [expr {$target + $gate_offset}]
  } else {
    set target [expr {$target + $slice_offset}]
  }
  dict set targets $name $target
  set before [sink_arrival $name $pin $insertion]
  set added 0
  set used {}
  while {$before < $target - 2 && $added < 8} {
    set best ""
    set best_after $before
    foreach master $trim_masters {
      trim_insert $pin $trims $master
      set after [sink_arrival $name $pin $insertion]
      trim_remove $pin $trims
      if {abs($after - $target) < abs($best_after - $target)} {
        set best $master
        set best_after $after
      }
    }
    if {$best eq ""} {
      break
    }
    trim_insert $pin $trims $best
    lappend used $best
    incr trims
    incr added
    set before [sink_arrival $name $pin $insertion]
  }
  refresh_arrivals
  # The last piece of the chain is then resized where that brings the pin nearer still, within the slew bound.
  set last [$block findInst clkbuf_${name}_[expr {[chain_pieces $name] - 1}]]
  set resized ""
  if {$last ne "NULL" && abs($before - $target) > 2} {
    set original [[$last getMaster] getName]
    set best $original
    set best_after $before
    foreach master $chain_masters {
      $last swapMaster [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
      refresh_arrivals
      set after [sink_arrival $name $pin $insertion]
      if {abs($after - $target) < abs($best_after - $target) && [chain_slew_ok $last]} {
        set best ${master}_ASAP7_75t_L
        set best_after $after
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    refresh_arrivals
    set before [sink_arrival $name $pin $insertion]
    if {$best ne $original} {
      set resized ", [$last getName] from $original to $best"
    }
  }
  puts [format "cts: %s trimmed by %d buffers (%s)%s, clocked at %.1f ps against its target %.1f ps (registers\
    %.1f ps, %d pieces)" $name $added [join $used " "] $resized [sink_arrival $name $pin $insertion] $target \
    $registers [chain_pieces $name]]
}
detailed_placement
refresh_arrivals
set registers [mean_register_arrival]
foreach {name pin} $sinks {
  set arrival [sink_arrival $name $pin $insertion]
  puts [format "cts: after the trim, %s at %.1f ps (%+.1f ps against the registers' %.1f ps, %+.1f ps against its\
    target)" $name $arrival [expr {$arrival - $registers}] $registers [expr {$arrival - [dict get $targets $name]}]]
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

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
