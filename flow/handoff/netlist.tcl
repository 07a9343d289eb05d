read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)

# cells without signal pins, such as taps, fill and decaps, have no Liberty view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$design.v

# The supply netlist keeps every cell, because it is the one compared with the layout.
write_verilog -include_pwr_gnd $out/$design.pg.v
puts "handoff: $design netlists written, [llength $physical] physical-only masters left out of $design.v"
