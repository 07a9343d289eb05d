# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# Macro clock pins leave the clock net while the tree is built, and cts_post.tcl hangs them on the register tree.
# Left on it, the tree builder gives the macros a tree of their own, whose arrivals spread away from the registers'.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] == 0} {
  error "no macro clock pin on [$clock_net getName]"
}
puts "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off [$clock_net getName]"

# clock gates
source [file join [file dirname [info script]] clock_tree.tcl]
move_clock_gates
detailed_placement
