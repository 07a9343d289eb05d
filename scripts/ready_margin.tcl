foreach name {ODB LIBS SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ready_margin: error: $name is not set"
    exit 1
  }
}

# slice layout at the slow corner, with sign-off's parasitics
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# every endpoint that each ready input reaches, worst first
foreach port {res_ready punt_ready} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "ready_margin: error: no timed path from $port"
    exit 1
  }
  set worst [lindex $paths 0]
  set cells {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  puts [format "ready_margin: %s reaches %d endpoints, worst setup slack %.1f ps at %s through %s" $port \
    [llength $paths] [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]] [join $cells " "]]
  set kinds [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    regsub {\[[0-9]+\]} $endpoint {[*]} kind
    regsub {\$_.*$} $kind {} kind
    if {![dict exists $kinds $kind] || [get_property $path slack] < [dict get $kinds $kind]} {
      dict set kinds $kind [get_property $path slack]
    }
  }
  foreach kind [lsort [dict keys $kinds]] {
    puts [format "ready_margin: %s to %s, worst %.1f ps" $port $kind [dict get $kinds $kind]]
  }
}
puts "ready_margin: end"
