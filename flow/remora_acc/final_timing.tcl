# parasitics at each corner
# The stock report reads the SPEF once, and fast-corner hold then reads a few ps away from sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set reports $::env(REPORTS_DIR)

# timing
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -corner $corner -$side]
    set tns [sta::total_negative_slack -corner $corner -$side]
    puts [format "final %s %s: worst slack %.1f ps, tns %.1f ps" $corner $check $wns $tns]
  }
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -group_path_count 20 -scenes slow -fields {slew cap fanout} > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes fast > $reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock arrivals
# A slice's registers are clocked at its pin's arrival plus the insertion delay of its view at that corner.
proc insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> value]} {
    error "final: no clock tree arc in $view"
  }
  return $value
}

# The written SDC no longer sources the sign-off helper that gives the registers' mean arrival.
source /opt/signoff/sdc.tcl
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
  set view [lsearch -inline -glob $files */remora_slice_*.lib]
  set registers [mean_clock_arrival clk $corner]
  puts [format "final %s: top registers at %.1f ps (mean)" $corner $registers]
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $slice/clk] vertices] 0] rise 1]
    set pin [sta::time_sta_ui [dict get $arrivals clk $corner]]
    puts [format "final %s: %s clock pin at %.1f ps, registers at %.1f ps" $corner $slice $pin \
      [expr {$pin + [insertion $view]}]]
  }
}

# cells and the top region
set block [ord::get_db_block]
set fence [lindex [[$block findRegion top_region] getBoundaries] 0]
set cells 0
set cell_area 0.0
set fence_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  incr hold_cells [string match hold* [$inst getName]]
  lassign [$inst getLocation] x y
  if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
    set fence_area [expr {$fence_area + $area}]
  }
}
set free [expr {[$fence getDX] * [$fence getDY] / 1.0e6}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - [$box getDX] * [$box getDY] / 1.0e6}]
}
puts [format "final: %d cells, %.1f um2, %d hold cells" $cells $cell_area $hold_cells]
puts [format "final: top region %.1f um2 of cells in %.1f um2 free of the queue keep-outs, %.1f%%" $fence_area $free \
  [expr {100.0 * $fence_area / $free}]]
