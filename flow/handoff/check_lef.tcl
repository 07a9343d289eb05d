set design $::env(HANDOFF_DESIGN)
set lef $::env(HANDOFF_DIR)/$design.lef
file mkdir $::env(HANDOFF_REPORTS)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "handoff_check: FAIL no macro $design in $lef"
  exit 1
}

# pins, each with a shape
set pins {}
set bare {}
foreach term [$master getMTerms] {
  lappend pins [$term getName]
  if {[llength [$term getMPins]] == 0} {
    lappend bare [$term getName]
  }
}
set channel [open $::env(HANDOFF_REPORTS)/lef_pins.txt w]
puts $channel [join [lsort $pins] \n]
close $channel
if {[llength $bare] > 0} {
  puts "handoff_check: FAIL [llength $bare] pins without a shape, such as [lindex $bare 0]"
  exit 1
}
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "handoff_check: macro $design class [$master getType]\
  [format %.3f [expr {[$master getWidth] / 1000.0}]] [format %.3f [expr {[$master getHeight] / 1000.0}]] um,\
  [llength $pins] pins, obstructions on [join $layers {, }]"
puts "handoff_check: done"
