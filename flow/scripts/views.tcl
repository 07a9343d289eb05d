set ::script_dir [file dirname [file normalize [info script]]]
set corner $::env(SLICE_CORNER)
set results $::env(SLICE_RESULTS)
set views $::env(SLICE_VIEWS)
set spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$results/6_final.spef"}]
set suffix [dict get {slow SS typical TT fast FF} $corner]

# libraries of the one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $::env(LIBSET_DIR)/lib/$macro.lib
}

# routed slice
read_db $results/6_final.odb
read_spef $spef

# constraints
# The view keeps every arc, scan ones too, so the SDC is read without case analysis. The SPEF is read again
# after it, because the SDC sets the output loads after the first read.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
read_spef $spef

# Inputs get an ideal drive, because write_timing_model counts the driving cell of the clock port into every arc
# and would show the top about 25 ps more hold than it has.
set_drive 0 [all_inputs]

# The mean clock arrival at the slice's registers, from its clock pin, which the top's tree balances its own
# registers against (the top's port budgets count from the mean over every register of the block). The view's
# clock tree arcs give only the earliest and latest register, and balancing against the latest left the top's
# registers 62 ps ahead of the block's mean at SS in acc_31's flat timing.
set_propagated_clock [all_clocks]
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "views: no register clock pin has an arrival"
}
set channel [open $views/remora_slice_$corner.latency w]
puts $channel "# written by flow/scripts/views.tcl from [file normalize $results/6_final.odb]"
puts $channel [format "mean_register_clock_latency_ps %.1f registers %d" [expr {$total / $count}] $count]
close $channel
puts [format "views: %s mean register clock latency %.1f ps over %d registers" $corner [expr {$total / $count}] $count]

write_timing_model -library_name remora_slice_$corner -cell_name remora_slice $views/remora_slice_$corner.lib
# The view gets the kit's slew limit of its corner, which write_timing_model leaves out (view_limits.py).
exec python3 [file join $::script_dir view_limits.py] \
  --kit-lib [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_*.lib*]] 0] \
  $views/remora_slice_$corner.lib
if {$corner eq "slow"} {
  # Static IR analysis loads a macro at the centre of each of its supply pin shapes, so the abstract's
  # supply straps are cut into abutting segments of one M7 pitch of the top (segment_supply_pins.py).
  write_abstract_lef -bloat_occupied_layers $views/remora_slice.abstract.lef
  exec python3 [file join $::script_dir segment_supply_pins.py] --length 10.8 $views/remora_slice.abstract.lef \
    $views/remora_slice.lef
}
puts "views: $corner written"
