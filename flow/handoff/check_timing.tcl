source [file join [file dirname [file normalize [info script]]] libraries.tcl]
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set dir $::env(HANDOFF_DIR)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

# views of the corner and mode
read_libraries $corner
read_verilog $dir/$design.v
if {![link_design -no_black_boxes $design]} {
  puts "handoff_check: FAIL $design.v does not link"
  exit 1
}
puts "handoff_check: linked [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# The SDC sets the output loads, and a load set after the SPEF is timed wrongly until the SPEF is read again.
read_sdc $dir/${design}_$mode.sdc
read_spef $dir/${design}_$corner.spef
puts "handoff_check: read ${design}_$mode.sdc and ${design}_$corner.spef"

# annotation
# A driver whose net has no load, such as a clock tree's dummy load, has no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set channel [open $reports/annotation.rpt w]
puts $channel $text
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $text -> count names \
  partial]} {
  puts "handoff_check: FAIL report_parasitic_annotation not understood"
  exit 1
}
set unannotated 0
foreach name [split [string trim $names] \n] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter direction==input]] > 0} {
    incr unannotated
  }
}
puts "handoff_check: annotation $unannotated unannotated drivers with loads,\
  [expr {$count - $unannotated}] without, $partial partly annotated"

# constraints
set unconstrained 0
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> unconstrained]} {
    continue
  } elseif {[regexp {^\S} $line]} {
    puts "handoff_check: check_setup $line"
  }
}
puts "handoff_check: endpoints [sta::endpoint_count], $unconstrained unconstrained"

# paths
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -digits 1 > $reports/$check.rpt
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "handoff_check: FAIL no $check path"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  puts "handoff_check: $check worst slack [format %.1f $worst] ps, [sta::endpoint_violation_count $side] violating endpoints"
}
puts "handoff_check: done"
