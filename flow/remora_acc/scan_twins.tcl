read_db $::env(ACC_ODB)

# port gates
# Synthesis merges the nine equal gate flip-flops into one unless each port_gate instance is kept as a module.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_gate_*/open* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] != 9} {
  error "expected nine port gate flip-flops in $::env(ACC_ODB), found [llength $gates]: $gates"
}
puts "port gates: [join [lsort $gates] {, }]"

source [file dirname [info script]]/../scripts/scan_swap.tcl
write_db $::env(ACC_ODB)
