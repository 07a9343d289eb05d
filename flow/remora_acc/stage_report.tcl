source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ACC_STAGE).odb $::env(ACC_STAGE).sdc
estimate_parasitics -placement
if {$::env(ACC_STAGE) ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# timing at both corners
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -corner $corner -$side]
    set tns [sta::total_negative_slack -corner $corner -$side]
    puts [format "timing %s %s: worst slack %.1f ps, tns %.1f ps" $corner $check $wns $tns]
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -corner fast -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
if {$::env(ACC_STAGE) ne "3_place"} {
  report_clock_skew -setup
  report_clock_skew -hold
}
report_check_types -max_slew -max_capacitance -violators

# cells and the port gates
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match u_gate_*/open* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "port gate %s at (%.1f %.1f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
puts [format "cells %d, %.1f um2" $cells $area]
