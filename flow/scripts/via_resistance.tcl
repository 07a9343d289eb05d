# Via resistance for extraction
# The kit's technology LEF gives the cut layers no resistance, so the flow's extraction (6_final.spef) left every
# via at 0 ohm, while the placement estimates (the platform's set_layer_rc -via) and sign-off's extraction count
# 6.3 to 17.2 ohm a cut. Run 30's clock tree then read about 60 ps faster in the flow's SPEF than in sign-off's,
# and the slice views written from it put the slice's registers that much early at the top (acc_31's flat timing).
# Each cut layer takes the platform's estimate, converted from kOhm to Ohm; V9, which the platform leaves out,
# takes V8's.
set tech [ord::get_db_tech]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set set_vias 0
foreach line [split [read $stream] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "via_resistance: no layer $via"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    set ohm($via) [expr {$kohm * 1000.0}]
    incr set_vias
  }
}
close $stream
if {$set_vias == 0 || ![info exists ohm(V8)]} {
  error "via_resistance: no via resistance read from $::env(PLATFORM_DIR)/setRC.tcl"
}
set v9 [$tech findLayer V9]
if {$v9 ne "NULL"} {
  $v9 setResistance $ohm(V8)
}
puts "via_resistance: [join [lmap via [lsort [array names ohm]] {format "%s %.1f" $via $ohm($via)}] {, }] ohm a cut"
