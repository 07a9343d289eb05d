# Threshold-voltage ECO on the routed slice
# Cells on the register-to-register paths that miss setup at the slow corner, or come within ECO_VT_MARGIN ps of
# it, on the flow's SPEF, are swapped from LVT to their SLVT twins. A twin has the same footprint and pins, so no wire changes and
# no routing is run: the layout gets a new report, SPEF and GDS only. A swap is kept only if the worst hold slack
# at the fast corner stays at or above the lower of its value before the round and ECO_VT_HOLD_FLOOR ps.
# The clean-checkout make signoff of 77834b0 left the slice 1.7 ps short of setup at SS on one policer path
# (stage9_length to read_data[41]), with every other check passing; a full ECO round reroutes hundreds of nets and
# stopped in detailed routing (run record "Ready-input budget, clock split and finer trim").
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set from $::env(ECO_FROM)
read_db $from/6_final.odb
read_sdc $from/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final.spef
}

set margin $::env(ECO_VT_MARGIN)
set inputs [expr {[info exists ::env(ECO_VT_INPUTS)] && $::env(ECO_VT_INPUTS) eq "1"}]
set hold_floor $::env(ECO_VT_HOLD_FLOOR)
# worst slack over both corners, in seconds (setup is worst at slow, hold at fast)
proc worst_setup {} {
  return [sta::worst_slack_cmd max]
}
proc worst_hold {} {
  return [sta::worst_slack_cmd min]
}
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}
set hold_before [worst_hold]
set hold_limit [expr {min($hold_before, $hold_floor * 1e-12)}]
puts "eco_vt: before, setup [ps [worst_setup]] ps at slow, hold [ps $hold_before] ps at fast (the worse corner of each); hold kept at or above\
  [ps $hold_limit] ps"

set block [ord::get_db_block]
set db [ord::get_db]
set tried [dict create]
set swapped {}
set rejected 0
for {set round 1} {$round <= 40} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set candidates {}
  set internal 0
  foreach end $ends {
    # By default only register-to-register paths: a path from an input port or to an output port would change the
    # slice's views, which the top is laid out and signed off with. ECO_VT_INPUTS=1 also takes paths from an input
    # port to a register. A swap there shortens the setup arc of the slice's view and lengthens its hold arc; in
    # make signoff the views are written after this stage, so the top is laid out and judged with them, and the
    # slice's own hold at that input is guarded below like any other. A path to an output port is left alone in
    # either case, since its clock-to-output arcs set the top's hold at the slice's outputs. In a scratch layout
    # with the driver-copy tree step, the only path that sign-off found short after the default stage went from
    # res_ready through an LVT OR3x1 of 153 ps to the output store (setup -0.46 ps at SS; run record
    # "Threshold-voltage ECO stage on paths from input ports").
    set from_input [expr {![string match */* [get_full_name [get_property $end startpoint]]]}]
    if {![string match */* [get_full_name [get_property $end endpoint]]] || ($from_input && !$inputs)} {
      continue
    }
    incr internal
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"
          || [dict exists $tried [$inst getName]]} {
        continue
      }
      dict set tried [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL"} {
        lappend candidates $inst $master $twin
      }
    }
  }
  if {[llength $candidates] == 0} {
    puts "eco_vt: round $round, [llength $ends] endpoints within $margin ps ($internal taken), no LVT cell\
      left on their paths"
    break
  }
  set kept 0
  foreach {inst master twin} $candidates {
    $inst swapMaster $twin
    if {[worst_hold] < $hold_limit} {
      $inst swapMaster [$db findMaster $master]
      incr rejected
    } else {
      lappend swapped "[$inst getName] $master"
      incr kept
    }
  }
  puts "eco_vt: round $round, [llength $ends] endpoints within $margin ps ($internal taken), $kept cells\
    to SLVT, setup\
    [ps [worst_setup]] ps, hold [ps [worst_hold]] ps"
}
puts "eco_vt: [llength $swapped] cells swapped to SLVT, $rejected left for hold; setup [ps [worst_setup]] ps at\
  slow, hold [ps [worst_hold]] ps at fast"
foreach entry $swapped {
  puts "eco_vt: swapped $entry"
}
if {[worst_setup] < 0} {
  puts "eco_vt: setup still misses on the flow's SPEF"
}

# Data slew: the driver of a data pin whose slew at the slow corner exceeds ECO_VT_SLEW ps on the flow's SPEF is
# swapped to its SLVT twin, with the same hold guard. The clean-checkout make signoff of 5018764 read one data pin
# at 336.1 ps against 320 ps in sign-off (_40238_/A1, 68.7 um from its BUFx2 driver, place4750), with no ECO round
# to buffer it. Clock pins are left alone, since a swap there moves the tree's arrivals.
set slew_limit [expr {([info exists ::env(ECO_VT_SLEW)] ? $::env(ECO_VT_SLEW) : 290.0) * 1e-12}]
set slew_swapped 0
set slew_over 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew * 1e-12 <= $slew_limit} {
    continue
  }
  incr slew_over
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1 || [catch {sta::sta_to_db_inst [get_cells -of_objects $drivers]} inst]
      || $inst eq "NULL" || [dict exists $tried [$inst getName]]} {
    puts "eco_vt: data pin [get_full_name $pin] at [format %.1f $slew] ps, no driver cell to swap"
    continue
  }
  dict set tried [$inst getName] 1
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [set twin [$db findMaster ${base}_ASAP7_75t_SL]] eq "NULL"} {
    puts "eco_vt: data pin [get_full_name $pin] at [format %.1f $slew] ps, driver [$inst getName] ($master) has no\
      SLVT twin"
    continue
  }
  $inst swapMaster $twin
  if {[worst_hold] < $hold_limit} {
    $inst swapMaster [$db findMaster $master]
    incr rejected
    puts "eco_vt: data pin [get_full_name $pin] at [format %.1f $slew] ps, driver [$inst getName] left for hold"
    continue
  }
  incr slew_swapped
  lappend swapped "[$inst getName] $master"
  puts "eco_vt: data pin [get_full_name $pin] at [format %.1f $slew] ps, driver [$inst getName] ($master) to SLVT,\
    now [format %.1f [get_property $pin slew_max]] ps"
}
puts "eco_vt: $slew_over data pins over [ps $slew_limit] ps at slow, $slew_swapped drivers swapped to SLVT for them"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
