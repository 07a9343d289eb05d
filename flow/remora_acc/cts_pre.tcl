# punt queue macros off the clock net
# Left on it, the tree builder puts them on the slices' macro tree, whose arrival at the queue stands apart from
# the registers that write it. cts_post.tcl hangs them on the register tree. The slices stay, so that the tree
# builder balances their pins against the registers with the insertion delay of their views.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::queue_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend ::queue_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
if {[llength $::queue_clock_pins] != 4} {
  error "expected the clock pins of two punt queue macros on [$clock_net getName], found $::queue_clock_pins"
}

# top region
# From here on the region admits other cells. The stock flow legalizes new clock and repair buffers before any hook
# can add them to its group, and an exclusive region would push those that stand inside it out. quadrant_rows.tcl
# makes it exclusive again before fill.
[$block findRegion top_region] setRegionType INCLUSIVE
