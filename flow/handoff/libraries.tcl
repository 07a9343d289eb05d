# Liberty of one corner: the kit's LVT and SLVT cells, then HANDOFF_LIBS with {corner} replaced
proc read_libraries {corner {scene ""}} {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
      read_liberty {*}$option $lib
    }
  }
  foreach lib [string map [list "{corner}" $corner] $::env(HANDOFF_LIBS)] {
    if {![file isfile $lib]} {
      error "handoff: missing Liberty $lib"
    }
    read_liberty {*}$option $lib
  }
}

if {[info commands suppress_message] ne ""} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}
