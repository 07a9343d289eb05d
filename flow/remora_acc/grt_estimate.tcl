source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# the layers' capacitance with the coupling allowance of a full strip (set_rc.tcl), GRT_CAP_ALLOWANCE
set ::env(CAP_ALLOWANCE) $::env(GRT_CAP_ALLOWANCE)
source $::env(ACC_DIR)/set_rc.tcl
estimate_parasitics -global_routing

set reports $::env(REPORTS_DIR)
report_check_types -max_slew -max_capacitance -violators > $reports/5_1_grt_estimate_slew.rpt
set stream [open $reports/5_1_grt_estimate_slew.rpt]
set violators [llength [regexp -all -inline {VIOLATED} [read $stream]]]
close $stream
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -corner slow \
  > $reports/5_1_grt_estimate_ends.rpt
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
puts [format "grt estimate: allowance %.2f, %d slew or capacitance pins over their limits, setup %.1f ps at SS,\
  hold %.1f ps at FF" $::env(GRT_CAP_ALLOWANCE) $violators $setup $hold]
