# clock slew at global route
# Global routing's parasitics foretell the routed clock slew: on the global route of the clean-checkout run of
# 5018764, pins read 123 ps where sign-off's extraction of the routed slice later read 100, and 34 of the 39 pins
# that read over 55 ps after routing read over 50 ps here; the placement estimate had read them under 45. Drivers of
# clock nets over 50 ps here get the BUFx24 drive; a net still over 55 ps with that drive gets a copy of its driver;
# the pins still over 55 ps after that are listed.
proc clock_pins_over_at_grt {limit} {
  set over [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $over
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set clock_over [clock_pins_over_at_grt 50.0]
puts "grt: [llength [concat {*}[dict values $clock_over]]] clock pins on [dict size $clock_over] nets over 50 ps"
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set upsized 0
# The incremental router is started before each change, so that it is told of every pin and net that changes.
global_route -start_incremental
dict for {net_name pins} $clock_over {
  foreach iterm [[sta::sta_to_db_net [get_nets $net_name]] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [$inst getMaster] ne $strong} {
      $inst swapMaster $strong
      incr upsized
    }
  }
}
puts "grt: $upsized clock drivers given the BUFx24 drive"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# A net still over 55 ps whose driver has the BUFx24 drive gets a copy of its driver for the farther half of its
# buffer loads (copy_clock_driver), fed from the driver's own input net, as at the tree step.
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_over [clock_pins_over_at_grt 55.0]
set copied 0
global_route -start_incremental
dict for {net_name pins} $clock_over {
  set found [clock_net_buffers [sta::sta_to_db_net [get_nets $net_name]] 0]
  if {[llength $found] == 0 || [llength [lindex $found 1]] < 2} {
    continue
  }
  copy_clock_driver {*}$found [expr {1000 + $copied}]
  incr copied
}
puts "grt: $copied clock drivers copied"
global_connect
detailed_placement
global_route -end_incremental
# The copies are made in the database, and the estimate from global routing leaves them marked as changed, which
# stops the repair below (EST-0104); the placement estimate clears that mark.
estimate_parasitics -placement
estimate_parasitics -global_routing
set clock_over [clock_pins_over_at_grt 55.0]
puts "grt: [llength [concat {*}[dict values $clock_over]]] clock pins still over 55 ps"
dict for {net_name pins} $clock_over {
  puts "grt:   $net_name: [join [lmap pin $pins {format "%s %.1f" [get_full_name $pin] [get_property $pin slew_max]}] {, }]"
}

# clock pins of the registers that the given nets reach through combinational cells, macros left out
proc registers_behind {nets} {
  set clock_pins {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set cell_clock_pins [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
          expr {[sta::is_clock $pin] ? $pin : [continue]}
        }]
        if {[llength $cell_clock_pins]} {
          if {![string match fake* [get_property $cell ref_name]]} {
            lappend clock_pins {*}$cell_clock_pins
          }
        } else {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  return $clock_pins
}

# repair at global route
# The stock repair of this step went on inserting hold buffers at endpoints that it could not mend, with no change
# in slack from pass 690 on, so the same sequence runs here with hold repair stopped after 750 passes.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# The top times slice 2's descriptor inputs through its longest ways with 5% OCV, and read -3.4 ps at SS at
# desc2_data[92] in the clean-checkout run of 83172ec, where the slice's own path from desc_data[92] had taken
# 50 ps more than the other descriptor inputs (a BUFx2 port buffer on a long wire, and three hold buffers). The
# registers behind the descriptor inputs take 70 ps more setup uncertainty here, through the setup and the hold
# repair, so that no descriptor input keeps less than 70 ps of the slice's own budget.
set descriptor_clock_pins [registers_behind [get_nets {desc_valid desc_data[*]}]]
puts "grt: [llength $descriptor_clock_pins] clock pins of registers behind the descriptor inputs with 105 ps of setup\
  uncertainty for the repair"
set_clock_uncertainty -setup 105 $descriptor_clock_pins
repair_timing_helper -setup

# Hold at the state macros' inputs read 12.4 ps worse after routing than here in the clean-checkout run of f971fed
# (-2.4 ps at FF from u_policer.read_data[9] to a bank's wdata_in[9], +10.0 ps after this repair), so the repair
# takes those endpoints with 10 ps more hold uncertainty at the macros' clock pins. The written constraints keep
# the clock's own uncertainty.
set macro_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_clock_pins $pin
    }
  }
}
puts "grt: [llength $macro_clock_pins] macro clock pins with 18 ps of hold uncertainty for the hold repair"
set_clock_uncertainty -hold 18 $macro_clock_pins

# Hold from the data inputs read 7 to 21 ps worse in sign-off than here (the clean-checkout run of b6f0425, 185
# input endpoints, -1.1 ps at FF at desc_data[126]). The estimate makes the port nets and the clock tree slower
# than extraction does, and sign-off times the inputs against the register nearest the mean at one corner, while
# the flow picks it at both. The registers that the inputs reach take 15 ps more hold uncertainty here.
# The ready inputs stay out: they reach many registers and hold the slice's thinnest setup paths.
set input_clock_pins [registers_behind [get_nets {desc_valid desc_data[*] tbl_valid tbl_data[*] rst_n scan_in[*]}]]
puts "grt: [llength $input_clock_pins] clock pins of registers behind the data inputs with 23 ps of hold uncertainty"
set_clock_uncertainty -hold 23 $input_clock_pins
repair_timing_helper -hold -max_passes 750
unset_clock_uncertainty -hold $macro_clock_pins
unset_clock_uncertainty -hold $input_clock_pins
unset_clock_uncertainty -setup $descriptor_clock_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
