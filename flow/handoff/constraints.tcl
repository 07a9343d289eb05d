source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set mode $::env(HANDOFF_MODE)

# all three corners, so that each port delay's reference pin suits every one of them
define_corners slow typical fast
foreach corner {slow typical fast} {
  read_libraries $corner $corner
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
foreach corner {slow typical fast} {
  read_spef -corner $corner [string map [list "{corner}" $corner] $::env(HANDOFF_SPEF)]
}

# committed constraints of the mode, on the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
puts "handoff: $design $mode constraints written"
