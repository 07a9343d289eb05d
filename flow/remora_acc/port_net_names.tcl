read_db $::env(ACC_ODB)

# A net that drives an output port carries the port's name, since the netlist writer names the port's wire so.
# On acc_31 the repeaters moved six ports (slice 1's and slice 3's result bits 31:29) to the last piece of their
# runs, and the first piece kept the port's name, which made two drivers and a loop of each in the netlist.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    $other rename "[$bterm getName]_run"
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "port net names: $renamed nets renamed after their ports"
write_db $::env(ACC_ODB)

# the netlist again, without the cells that have no signal pin, as the flow writes it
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
write_verilog -remove_cells $physical [file rootname $::env(ACC_ODB)].v
