read_db $::env(HANDOFF_ODB)
# the cut layers' resistance, as the flow's extraction and sign-off count it
source [file join [file dirname [file normalize [info script]]] .. scripts via_resistance.tcl]
set spef [file normalize $::env(HANDOFF_SPEF)]

# The platform's rules hold one process corner, so one extraction serves all three. The extractor leaves a
# total capacitance file in the working folder, which is the output's.
cd [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
file delete [[ord::get_db_block] getName].totCap

# The netlist is flat, and a hierarchical name such as u_gate_punt/_0_ is one net. A divider that no name holds
# keeps the slash a part of the name, as in sign-off's parasitics.
set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text] || [regexp -all {\|} $text] != 1} {
  error "handoff: no '*DIVIDER /' line in $spef, or a name there holds |"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
puts "handoff: [file tail $spef] extracted"
