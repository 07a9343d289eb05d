# Port buffers, and the port gates' AND cells, go beside their pins. Global placement leaves many of them in the
# channels or over a slice, where no row is, and legalization would then carry them to the nearest row, often a
# strip 100 um or more off their wire.
eval [exec python3 $::env(ACC_DIR)/outline.py tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(($outline(margin) + 1.0) * $dbu)}]
set arm [expr {round($outline(arm) * $dbu)}]
set middle [expr {round($outline(middle) * $dbu)}]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# a point just inside the core from a pin, on the edge or notch face that holds it
proc inside_pin {bterm} {
  upvar core core margin margin arm arm middle middle
  lassign [$bterm getFirstPinLocation] found x y
  if {$x <= [$core xMin]} {
    return [list [expr {[$core xMin] + 500}] $y]
  }
  if {$y <= [$core yMin]} {
    return [list $x [expr {[$core yMin] + 300}]]
  }
  if {$x >= $arm - 1000 && $x <= $arm && $y >= $middle} {
    return [list [expr {$arm - $margin}] $y]
  }
  if {$y >= $middle - 1000 && $y <= $middle && $x >= $arm} {
    return [list $x [expr {$middle - $margin}]]
  }
  error "port [$bterm getName] at ($x $y) is on no edge that carries pins"
}

# port buffers
set beside [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set target [inside_pin $bterm]
      $inst setLocation {*}$target
      dict set beside [$inst getName] $target
    }
  }
}

# where the port buffer stands that a net reaches, through other buffers
proc port_beside {net from} {
  upvar beside beside
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $from} {
      continue
    }
    if {[dict exists $beside [$inst getName]]} {
      return [dict get $beside [$inst getName]]
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [$next getNet] ne $net && [[$next getNet] getSigType] eq "SIGNAL"} {
          set target [port_beside [$next getNet] $inst]
          if {$target ne ""} {
            $inst setLocation {*}$target
            return $target
          }
        }
      }
    }
  }
  return ""
}

# port gates
# Each gate flip-flop stands beside the middle port of the group that it closes, with its port buffers.
set gate_ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(desc|res)([0-3])_} $name -> side slice]} {
    dict lappend gate_ports u_gate_$side$slice $bterm
  } elseif {[string match punt_* $name]} {
    dict lappend gate_ports u_gate_punt $bterm
  }
}
set hubs [dict create]
dict for {gate bterms} $gate_ports {
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getFirstPinLocation] found ax ay
    lassign [$b getFirstPinLocation] found bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $bterms]
  dict set hubs $gate [inside_pin [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
foreach inst [$block getInsts] {
  set gate [lindex [split [$inst getName] /] 0]
  if {[dict exists $hubs $gate]} {
    $inst setLocation {*}[dict get $hubs $gate]
  }
}

# port gates' AND cells, those in the top module itself
set gated 0
foreach flop [$block getInsts] {
  if {![string match u_gate_*/open* [$flop getName]]} {
    continue
  }
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $flop} {
        continue
      }
      set in_unit [expr {[string first / [$inst getName]] >= 0}]
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && (!$in_unit || [string match u_gate_* [$inst getName]])} {
        lappend nets [[$inst getFirstOutput] getNet]
        continue
      }
      if {$in_unit} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
          set target [port_beside $other_net $inst]
          if {$target ne ""} {
            $inst setLocation {*}$target
            incr gated
          }
        }
      }
    }
  }
}
puts "port cells: [dict size $beside] buffers and $gated gate cells moved beside their pins"
