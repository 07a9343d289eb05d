set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock slew, ahead of global route
# Drivers of clock nets that read over 45 ps at placement and the slow corner get the BUFx24 drive, which leaves
# room for routing under the 60 ps limit. Run 30 had ten clock pins over the limit after routing (the clock gates
# of the bucket and history and two leaf buffers of the policer's stage 9 among them), which its sign-off passed
# and the project's clock-slew check did not. Read in the clock tree step itself, the same pins' estimates stay under 55 ps, and read from the saved tree they reach 88 ps
# (run 31's tree), as the routes later did, so the check runs here, on the saved tree. The resized buffers are
# legalized here, and the repair after global route (grt_repair.tcl) takes their timing in. A buffer added halfway
# to each far pin instead (run 31's first global route) delayed the bucket's clock gate and leaves by about 20 ps
# against their neighbours, and hold repair then stopped at -7.9 ps on scan links into the bucket's registers.
proc clock_pins_over {limit} {
  set over [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $over
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set upsized {}
dict for {net_name pins} [clock_pins_over 45.0] {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUFx12_* [[$inst getMaster] getName]]} {
      dict set upsized [$inst getName] $inst
    }
  }
}
dict for {name inst} $upsized {
  $inst swapMaster $strong
}
puts "grt_pre: [dict size $upsized] clock buffers given the BUFx24 drive"
estimate_parasitics -placement
set over [clock_pins_over 55.0]
puts "grt_pre: [llength [concat {*}[dict values $over]]] clock pins still over 55 ps at placement"
dict for {net_name pins} $over {
  puts "grt_pre:   $net_name: [join [lmap pin $pins {format "%s %.1f" [get_full_name $pin] [get_property $pin slew_max]}] {, }]"
}

if {[dict size $upsized] > 0} {
  detailed_placement
  check_placement -verbose
}
