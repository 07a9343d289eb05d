set ::script_dir [file dirname [file normalize [info script]]]
set corner $::env(SLICE_CORNER)
set kit $::env(PLATFORM_DIR)/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $::env(LIBSET_DIR)/lib/$macro.lib
}
read_db $::env(SLICE_ODB)

# The slice is timed in its functional mode. Its ports get an ideal drive, because write_timing_model would
# otherwise count the driving cell of the clock port into every arc and show the top more hold than it has.
set ::SIGNOFF_MODE func
read_sdc $::env(SLICE_SDC)
set_drive 0 [all_inputs]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(SLICE_VIEWS)
set view $::env(SLICE_VIEWS)/remora_slice_$corner.lib
write_timing_model $view

# Before its clock tree is built, the slice's clock reaches the registers through clock gates that each drive
# thousands of pins, and the model carries 3.5 to 4.2 ns of insertion delay and about 1.2 pF on the clock pin. Such a
# view is made ideal, like the top's own clocks at this stage, by zeroing its two clock tree arcs, and its clock pin
# gets the load of the BUFx12 that the built slice has there. The top's tree builder otherwise balances against both.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {!$tree_built} {
  set file [open $view]
  set text [read $file]
  close $file
  set arc {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*}
  append arc {cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
  set count [regsub -all $arc $text {\10\20} text]
  if {$count != 2} {
    error "expected two clock tree arcs in $view, found $count"
  }
  set port_load [get_property [lindex [get_lib_pins */BUFx12_ASAP7_75t_L/A] 0] capacitance]
  if {![regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text "\\1$port_load" text]} {
    error "no clock pin capacitance in $view"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
# The view gets the kit's slew limit of its corner, which write_timing_model leaves out (view_limits.py). It comes
# after the clock pin's patch above, whose pattern reads the pin's attributes in the order that the model writes.
exec python3 [file join $::script_dir ../scripts/view_limits.py] \
  --kit-lib [lindex [lsort [glob $kit/asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_*.lib*]] 0] $view
if {$corner eq "slow"} {
  # Static IR analysis loads a macro at the centre of each of its supply pin shapes, so the abstract's
  # supply straps are cut into abutting segments of one M7 pitch of the top (segment_supply_pins.py).
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/remora_slice.abstract.lef
  exec python3 [file join $::script_dir ../scripts/segment_supply_pins.py] --length 10.8 $::env(SLICE_VIEWS)/remora_slice.abstract.lef \
    $::env(SLICE_VIEWS)/remora_slice.lef
}
