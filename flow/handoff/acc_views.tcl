set here [file dirname [file normalize [info script]]]
source [file join $here libraries.tcl]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set spef $::env(HANDOFF_SPEF)

# one corner a session, with the slices' views of the same corner
read_libraries $corner
read_db $::env(HANDOFF_ODB)
read_spef $spef

# constraints
# As for the slice's views: no case analysis, so that every arc stays, and the SPEF again after the SDC's loads.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $spef
set_drive 0 [all_inputs]

write_timing_model -library_name remora_acc_$corner -cell_name remora_acc $out/remora_acc_$corner.lib
set suffix [dict get {slow SS typical TT fast FF} $corner]
exec python3 [file join $here ../scripts/view_limits.py] \
  --kit-lib [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_*.lib*]] 0] \
  $out/remora_acc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/remora_acc.lef
}
puts "handoff: remora_acc $corner views written"
