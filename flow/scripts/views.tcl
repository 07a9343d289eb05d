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
