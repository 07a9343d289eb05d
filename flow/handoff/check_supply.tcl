set design $::env(HANDOFF_DESIGN)
file mkdir $::env(HANDOFF_REPORTS)

# physical views of the kit, the memory macros and the blocks
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# The netlist is linked by its LEF views alone, so every master would be reported without a Liberty cell.
suppress_message ORD 2011
read_verilog $::env(HANDOFF_DIR)/$design.pg.v
link_design $design
set block [ord::get_db_block]

# every cell's supply pins tied
set open {}
set supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    } else {
      dict incr supplies [[$iterm getNet] getName]
    }
  }
}
set channel [open $::env(HANDOFF_REPORTS)/supply_ports.txt w]
puts $channel [join [lsort [lmap term [$block getBTerms] {$term getName}]] \n]
close $channel
puts "handoff_check: linked [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports,\
  supply pins on [join [lmap {net count} $supplies {string cat "$net $count"}] {, }]"
if {[llength $open] > 0} {
  puts "handoff_check: FAIL [llength $open] supply pins open, such as [lindex $open 0]"
  exit 1
}
puts "handoff_check: done"
