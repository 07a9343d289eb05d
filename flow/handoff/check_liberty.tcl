set design $::env(HANDOFF_DESIGN)
set dir $::env(HANDOFF_DIR)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

# the three views as corners of one session, on a netlist that holds the view alone
define_corners slow typical fast
foreach corner {slow typical fast} {
  read_liberty -corner $corner $dir/${design}_$corner.lib
  if {[get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
    puts "handoff_check: FAIL no cell $design in library ${design}_$corner"
    exit 1
  }
}
read_verilog $::env(HANDOFF_WRAPPER)
if {![link_design -no_black_boxes ${design}_view]} {
  puts "handoff_check: FAIL the view does not link in a netlist with the ports of $design.v"
  exit 1
}
set pins [get_pins view/*]
set open [lmap pin $pins {expr {[get_nets -quiet -of_objects $pin] in {"" NULL} ? [get_name $pin] : [continue]}}]
puts "handoff_check: view pins [llength $pins], unconnected [join [lsort $open] { }]"

# every clock at one period, data ports against the first
set period 10000
foreach clock $::env(HANDOFF_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set reference [lindex $::env(HANDOFF_CLOCKS) 0]
set_input_delay 0 -clock $reference [all_inputs -no_clocks]
set_output_delay 0 -clock $reference [all_outputs]
set_propagated_clock [all_clocks]

# Each view was written in a session of its own corner, so its clock to output delay must lie between those of
# the corners on either side.
set delays {}
foreach corner {slow typical fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $reports/view_$corner.rpt
  set ends [find_timing_paths -corner $corner -path_delay max -to [all_outputs] -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "handoff_check: FAIL no path from a clock to an output at $corner"
    exit 1
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  lappend delays [expr {$period - $slack}]
}
lassign $delays slow typical fast
puts "handoff_check: clock to output slow [format %.1f $slow] ps, typical [format %.1f $typical] ps,\
  fast [format %.1f $fast] ps"
if {!($fast < $typical && $typical < $slow)} {
  puts "handoff_check: FAIL the corners' clock to output delays are out of order"
  exit 1
}
puts "handoff_check: done"
