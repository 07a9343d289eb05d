source $::env(PLATFORM_DIR)/setRC.tcl

# coupling allowance
# The platform's layer capacitances hold for a wire between quiet neighbours. The top's runs lie side by side in
# full strips, where a wire gathers about 0.23 to 0.25 fF/um, mostly coupling, so every estimate and repair here
# takes the signal layers' capacitance times CAP_ALLOWANCE (1.35).
set allowance $::env(CAP_ALLOWANCE)
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $allowance}]
  }
}
close $stream

# Before global route the top's signal wires are estimated at the mean of M4 to M7, where the long runs lie; after
# it, from the routes.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5
