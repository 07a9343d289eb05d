source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed slice and its parasitics at each corner
set from $::env(ECO_FROM)
read_db $from/6_final.odb
read_sdc $from/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# cells before the change
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# output port drivers
# The top's channel wires load a slice output with up to 70 fF and 10 kOhm over about 300 um (top run acc_17), where
# the SDC's 5 fF had left a BUFx2 on every output; its own resistance then added some 150 ps to the far end's delay
# and its slew reached the top's port buffers at over 1 ns. Every buffer that drives an output port becomes
# ECO_PORT_BUFFER.
proc stronger_master {master} {
  # the next drive of the same cell family and threshold voltage, or "" at the strongest
  if {![regexp {^([A-Z0-9]+x)([0-9]+)([a-z]*)(_ASAP7_75t_\w+)$} $master -> family drive suffix vt]} {
    return ""
  }
  for {set next [expr {$drive + 1}]} {$next <= 24} {incr next} {
    foreach candidate [list $family$next$suffix$vt $family$next$vt ${family}${next}f$vt] {
      if {[llength [get_lib_cells -quiet */$candidate]] > 0} {
        return $candidate
      }
    }
  }
  return ""
}

# On the second floorplan every slice bus enters a strip with repeater rows, and the top of the clean-checkout
# make signoff of 8dc8f8e passed its electrical check with the slice's own port drivers; an empty
# ECO_PORT_BUFFER (the default since) leaves them, so that a round does not reroute some 260 port nets.
set port_buffer $::env(ECO_PORT_BUFFER)
set port_sized 0
foreach bterm [expr {$port_buffer eq "" ? {} : [$block getBTerms]}] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set inst [get_cells [[$driver getInst] getName]]
  set master [get_property $inst ref_name]
  if {[string match BUF* $master] && $master ne $port_buffer} {
    replace_cell $inst [lindex [get_lib_cells */$port_buffer] 0]
    incr port_sized
  }
}
puts "eco: $port_sized output port buffers made $port_buffer"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock slew
# Every clock pin over ECO_CLOCK_SLEW is mended at its driver. A buffer, inverter or clock gate first takes the
# strongest drive of its kind (ICG is barred from repair only, so the swap is made by hand). Where the driver has
# that drive already, the wire sets the slew: a single far pin gets a BUFx24 halfway along, and a group of pins
# gets one among them.
proc clock_pins_over {limit} {
  set over [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts "eco: [llength [concat {*}[dict values $over]]] clock pins over $limit ps on [dict size $over] nets"
  return $over
}

set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set strongest {BUF BUFx24 INV INVx13 CKINVDC CKINVDCx20 ICG ICGx5}
set clock_sized 0
dict for {net_name pins} [clock_pins_over $clock_slew_limit] {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {[regexp {^(BUF|INV|CKINVDC|ICG)x[0-9p]+_(ASAP7_75t_\w+)$} $master -> kind vt]} {
    set stronger "[dict get $strongest $kind]_$vt"
    if {$stronger ne $master && [llength [get_lib_cells -quiet */$stronger]] > 0} {
      puts "eco: [get_full_name $inst] from $master to $stronger"
      replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
      incr clock_sized
    }
  }
}

# data slew
# Sign-off's extraction read a few data pins up to 8% slower than the flow's SPEF, and repair_design does not count
# a pin that the SPEF puts just under the limit. The driver of every data pin over ECO_DATA_SLEW ps at the slow
# corner takes the next drive of its kind.
source [file join [file dirname [info script]] eco_correction.tcl]
set slew_wires [eco_slew_wires $::env(ECO_DATA_SLEW) $::env(ECO_SLEW_WIRE_LENGTH)]
set data_sized 0
set data_seen [dict create]
dict for {driver entry} $slew_wires {
  dict set data_seen [get_full_name [get_cells -of_objects [lindex $entry 6]]] 1
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_DATA_SLEW)} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "eco: [get_full_name $pin] at $slew ps has no single driving cell, left as it is"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  if {[dict exists $data_seen $name]} {
    continue
  }
  dict set data_seen $name 1
  set master [get_property $inst ref_name]
  set stronger [stronger_master $master]
  puts "eco: [get_full_name $pin] at [format %.1f $slew] ps, driver $name ($master) to [expr {$stronger eq "" ? "none" : $stronger}]"
  if {$stronger ne ""} {
    replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
    incr data_sized
  }
}
puts "eco: data slew, $data_sized drivers sized up"

# Endpoints near the margin, timed on the SPEF before the estimator starts (eco_correction.tcl)
set routed_slacks [eco_endpoint_slacks [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_CORRECTION_WINDOW)}]]
set long_wires [eco_long_wires $::env(ECO_SETUP_MARGIN) $::env(ECO_LONG_WIRE_SLEW)]

# Placement estimates are made and the SPEF is read again on top of them. That leaves the estimator active, so
# that every net the repair creates or changes gets an estimate instead of no wire at all. The drivers are sized
# before this, because once the estimator is active, replace_cell and odb edits such as remove_fillers make the
# next repair stop with EST-0104.
estimate_parasitics -placement
set corrected_pins [eco_correct_estimates $routed_slacks]
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final.spef
}

eco_buffer_long_wires $long_wires [lindex [get_lib_cells */$::env(ECO_LONG_WIRE_BUFFER)] 0]
eco_buffer_long_wires $slew_wires [lindex [get_lib_cells */$::env(ECO_LONG_WIRE_BUFFER)] 0] ecoslew

set clock_buffer [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
set clock_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set over [clock_pins_over $clock_slew_limit]
  if {[dict size $over] == 0 || $round == 3} {
    break
  }

  dict for {net_name pins} $over {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: $net_name has no single driving cell, left as it is"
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
    set name clkslew_$clock_buffers
    puts "eco: $name for [llength $pins] of [llength [get_pins -of_objects $net -filter "direction==input"]] loads\
      on $net_name"
    insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr clock_buffers
  }
}
puts "eco: clock slew, $clock_sized drivers sized up, $clock_buffers buffers added"

# data repair
# Nets that are routed again can come out longer than before, so design rules are repaired with a tenth of the
# limit in hand.
repair_design -slew_margin 10 -verbose
# The setup margin allows for the routes that the round lays again: in the third round a path at +8 ps came out of
# routing at -1.1 ps in the flow's SPEF and at -7.6 ps in sign-off (run 19).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max
foreach pin $corrected_pins {
  unset_clock_uncertainty -setup [get_pins $pin]
}
puts "eco: estimate corrections removed"
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells may move, so every other cell is locked while they are legalized.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed cells and their neighbours
# Nets of every cell within a micron and a row of a changed cell are routed again too, so that the router is free
# to change pin access around the new cells instead of working around old wires. The neighbours' clock nets are
# kept, because routing them again moves clock arrivals after hold was repaired.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
    dict lappend rows $row $inst
  }
}
set freed [dict create]
foreach inst $changed {
  dict set freed [$inst getName] [list $inst {POWER GROUND}]
}
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $dbu}]
  set right [expr {[$box xMax] + $dbu}]
  for {set row [expr {[$box yMin] / $row_height - 1}]} {$row * $row_height <= [$box yMax]} {incr row} {
    if {![dict exists $rows $row]} {
      continue
    }
    foreach other [dict get $rows $row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $left && [$other_box xMin] <= $right && ![dict exists $freed [$other getName]]} {
        dict set freed [$other getName] [list $other {POWER GROUND CLOCK}]
      }
    }
  }
}
set touched [dict create]
dict for {name entry} $freed {
  lassign $entry inst kept_types
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni $kept_types} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: ECO_REROUTE_NETS names $name, which the slice does not have"
  }
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed, [expr {[dict size $freed] - [llength $changed]}] beside them,\
  [dict size $touched] nets to route again"
# The global route is laid again for the whole slice once the edits are done, and the detailed router takes only
# the nets without wires. An incremental global route stopped on run 30's slice at the first resized cell with
# GRT-0703 (no route segment at a pin's position), whatever the repair's moves.
global_route -congestion_iterations 30

# detailed routing
# DRT-1231 (a pin without access point) can still stop the router on a net that the ECO left alone. Routing again
# in the same session then stayed at 647 markers from the fifth pass to the last, so the run stops and names the
# net for ECO_REROUTE_NETS instead. A route with markers left never replaces the layout.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    set slash [string last / $pin_name]
    set net [[[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm \
      [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin_name has no access point, so add [$net getName] to ECO_REROUTE_NETS and run again"
  }
  error $message
}
set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  error "eco: $markers router violations left, so the layout is not written"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
