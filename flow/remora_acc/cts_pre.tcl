# punt queue macros off the clock net
# Left on it, the tree builder puts them on a macro tree of their own, whose arrival at the queue stands apart from
# the registers that write it. cts_post.tcl hangs them on the register tree.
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
# The stock flow legalizes the new clock buffers before any hook can add them to the region's group, and the
# detailed placer keeps every cell outside a group out of its region, inclusive or not. The fence is the full
# height of a slice between slice 3 and the punt queue, so the register tree's buffers had nowhere to go (DPL-0036).
# The repair at global route legalizes its buffers the same way. So the region comes off here, its box kept on
# the block, and quadrant_rows.tcl puts it back, exclusive, before fill.
set region [$block findRegion top_region]
set ::fence_box [lindex [$region getBoundaries] 0]
set ::fence_box [list [$::fence_box xMin] [$::fence_box yMin] [$::fence_box xMax] [$::fence_box yMax]]
set ::fence_cells {}
set group [$block findGroup top_region]
foreach inst [$group getInsts] {
  lappend ::fence_cells [$inst getName]
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
odb::dbStringProperty_create $block top_region_box $::fence_box

# slices and port gates off the clock net
# The slices' clock pins face the strips and the gates stand beside their ports at the die's edges, and the tree
# builder's branches to them crossed the slices, where no row is, and left buffers that legalization could not
# place. cts_post.tcl clocks each of them by a chain of its own along the strips, and the tree builder builds the
# register tree alone.
set ::far_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match u_gate_*/open* [$inst getName]] || [[$inst getMaster] getName] eq "remora_slice"} {
    lappend ::far_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
if {[llength $::far_clock_pins] != 26} {
  error "expected the clock pins of four slices and nine port gates on [$clock_net getName], found $::far_clock_pins"
}

# clock gates
# Legalization after the tree builder places them.
source [file join [file dirname [info script]] .. scripts clock_tree.tcl]
puts "cts: [move_clock_gates] clock gates moved to their registers"
