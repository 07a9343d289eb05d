# clock port buffer
# The tree builder leaves its root buffer in the middle of the slice, and the port's driver, a BUFx2, then reached
# it with 200 ps of slew at the slow corner. A buffer at the pin and repeaters every 40 um drive that wire instead.
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [buffer_clock_port clk port BUFx12_ASAP7_75t_L 40.0] stages length
puts [format "cts: %d buffers on the %.1f um from the clock port to the root" $stages $length]

proc is_register_clock {iterm} {
  return [expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# leaf buffers of the ungated tree
# Only buffers reached from the clock port without passing a clock gate qualify, so that no macro is gated.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set out [$output getNet]
      set sinks 0
      foreach load [$out getITerms] {
        incr sinks [is_register_clock $load]
      }
      if {$sinks > 0} {
        lappend leaves $inst
      }
      lappend nets $out
    }
  }
}
if {[llength $leaves] == 0} {
  error "cts: no leaf buffer of the ungated tree drives a register"
}

# macro clock pins on the register tree
# Each macro gets a buffer of its own, fed from the net that feeds the nearest ungated leaf buffer, so that the
# macro is clocked at about its neighbours' latency and no leaf carries the macro's load. A BUFx24 drives the
# clock pins' 25 fF each (50 fF at a state bank). Standing midway to a leaf 51 and 53 um away, it left 25 um of
# low-layer wire to state banks 3 and 7, whose clocks then read 96 and 91 ps at SS in run 30's sign-off
# extraction: so it stands at most macro_reach um from the pins, and a farther leaf feeds it through a BUFx12
# midway.
set macro_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set feed_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_reach [expr {8 * $dbu}]
set added 0
set fed 0
set by_macro [dict create]
foreach {inst_name pin_name} $::macro_clock_pins {
  dict lappend by_macro $inst_name $pin_name
}
dict for {inst_name pin_names} $by_macro {
  set inst [$block findInst $inst_name]
  set pin_x 0
  set pin_y 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    if {!$found} {
      error "cts: $inst_name/$pin_name has no shape"
    }
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pin_names]}]
  set pin_y [expr {$pin_y / [llength $pin_names]}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  lassign [$nearest getLocation] leaf_x leaf_y

  # the macro's buffer: midway, or macro_reach from the pins towards the leaf
  set name "clkbuf_macro_$added"
  set fraction [expr {$best > 0 ? min(0.5, double($macro_reach) / $best) : 0.5}]
  set buffer_x [expr {round($pin_x + $fraction * ($leaf_x - $pin_x))}]
  set buffer_y [expr {round($pin_y + $fraction * ($leaf_y - $pin_y))}]
  if {$fraction < 0.5} {
    set feeder [odb::dbInst_create $block $feed_buffer "${name}_feed"]
    $feeder setLocation [expr {($buffer_x + $leaf_x) / 2}] [expr {($buffer_y + $leaf_y) / 2}]
    $feeder setPlacementStatus PLACED
    [$feeder findITerm A] connect $feed
    set feed [odb::dbNet_create $block "clknet_macro_${added}_feed"]
    $feed setSigType CLOCK
    [$feeder findITerm Y] connect $feed
    incr fed
  }
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "clknet_macro_$added"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  puts [format "cts: %s (%s) on %s, fed like %s, %.1f um away%s" $inst_name [join $pin_names " "] $name \
    [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}] \
    [expr {$fraction < 0.5 ? ", through ${name}_feed" : ""}]]
  incr added
}
puts "cts: $added macro clock buffers, $fed of them behind a feed buffer"
global_connect

# clock nets within their band
# Each buffer-driven clock net keeps its loads on its driver's side of every macro column (keep_clock_bands). In
# the clean-checkout run of 5018764 the nets whose pins read over 60 ps at SS in sign-off's extraction either had
# their driver legalized to the far side of a column from all of its loads (the output store's entry 9, the
# policer's stage-7 and stage-8 gates) or loads on both sides of the state banks (clknet_3_3_0_clk_regs), and
# global routing took them round through the channel between the banks.
lassign [keep_clock_bands {^clkbuf_(port|macro)_} 2.0] band_moved band_copied
puts "cts: $band_moved clock drivers moved into their loads' band, $band_copied copies for loads in other bands"
global_connect

# clock nets that fan out to many buffers
# Routing strings a net's buffer loads one after another: the 13 leaf buffers of the policer's stage-8 gated clock
# on clknet_2_1_0 took 110 um of M4 and M5 and 82 vias, with 2 kOhm from the driver to the farthest pins, which
# read 69.3 ps at SS in the own clock-slew check of the clean-checkout run of 77834b0, against 48.9 ps in this
# step's estimate (36 ps once its driver was a BUFx24). A net with clone_loads or more buffer loads whose estimate
# passes clone_slew ps gets a copy of its driver for the farther half of its loads (copy_clock_driver). In a trial
# on the placement of that run, three nets qualified, and the routed slice's clock pins read at most 48.1 ps at SS
# (run record "make signoff from a clean checkout of commit 67e134c").
set clone_loads 8
set clone_slew 44.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set candidates [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $clone_slew} {
    dict set candidates [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set cloned 0
foreach net_name [lsort [dict keys $candidates]] {
  set found [clock_net_buffers [sta::sta_to_db_net [get_nets $net_name]]]
  if {[llength $found] == 0 || [llength [lindex $found 1]] < $clone_loads} {
    continue
  }
  copy_clock_driver {*}$found $cloned
  incr cloned
}
puts "cts: $cloned clock drivers copied"
global_connect

# clock slew
# Drivers of clock nets that read over 50 ps at placement and the slow corner get the BUFx24 drive, which leaves
# room for routing under the 60 ps limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set upsized {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 50.0} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUFx12_* [[$inst getMaster] getName]]} {
      dict set upsized [$inst getName] $inst
    }
  }
}
dict for {name inst} $upsized {
  $inst swapMaster $strong
}
puts "cts: [dict size $upsized] clock buffers given the BUFx24 drive"

# Where the driver is not a BUFx12, the wire sets the slew: the tree builder gave the policer's stage-7 gated clock
# one net to 14 leaf buffers spread over the slice, which read 86 to 100 ps here and 83.2 ps at SS in the own
# clock-slew check of the clean-checkout run of 8dc8f8e (an ECO round buffered the same net). Such a net's pins
# over 50 ps get a BUFx24 of their own at their centre, as in the ECO round; a single far pin gets it halfway.
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set split 0
for {set round 1} {$round <= 2} {incr round} {
  set over [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > 50.0} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $over] == 0} {
    break
  }
  dict for {net_name pins} $over {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "cts: $net_name has no single driving cell, left as it is"
      continue
    }
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    if {[llength $pins] == 1} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set name clksplit_$split
    puts "cts: $name for [llength $pins] of [llength [get_pins -of_objects $net -filter "direction==input"]] loads on\
      $net_name"
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0] -net $net -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr split
  }
  estimate_parasitics -placement
}
puts "cts: $split clock nets split for slew"

# timing repair with the tree in place
# The SDC is read again so that port budgets count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
# The repair may add buffers up to 30% of the instances. In scratch run 35 (4 threads) the tree's hold skew read
# -195 ps (-139 ps in the run of 724dad4) and the repair stopped at the default 20% with 6,505 hold buffers
# (RSZ-0060), which ended the flow. Where the repair stays under 20%, as in every run before, the cap changes
# nothing.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
