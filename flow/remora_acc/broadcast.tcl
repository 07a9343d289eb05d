# A buffer for each slice on the nets that the top broadcasts to several slices: NOT SOURCED BY THE FLOW
# The table engine's write data, and the scan and test controls, reach all four slices on one net. Left to the
# resizer, such a net keeps one driver in the top region for all four slice pins, 200 to 450 um apart, since the
# channels have no rows for its buffers: slices 0 and 2 saw 1.6 ns of slew on tbl_data at SS (acc_23, with the
# slice views that carry the kit's limit on their inputs). This script gives each slice pin of such a net a
# BUFx12f of its own in the top region: slice 3's beside its pin, those of slices 1 and 0 at the region's
# north-west corner, from where slice 1's copy runs up the strip at the notch's west face and slice 0's west along
# the horizontal channel and up the vertical one. Each copy is then a two-pin run, which port_cells.tcl keeps as
# it is. Slice 2 stays on the net itself.
# It is kept out of global_place_post.tcl because no global route with it passed (runs/acc_24_grt.rst): with
# slice 2's copies by the south strip (847 overflow) or by the horizontal channel (744 congested gcells after 20
# iterations), the bottom of the vertical channel overflowed; with slice 2 left on the net, the region's
# north-west corner and the strip beside slice 1's side pins did (222 gcells after the second round's thirtieth
# iteration).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set broadcast_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$broadcast_master eq "NULL"} {
  error "broadcast: no master BUFx12f_ASAP7_75t_L"
}
set broadcast_fence [lindex [[$block findRegion top_region] getBoundaries] 0]
set broadcast_x [expr {[$broadcast_fence xMin] + $dbu}]
set broadcast_north [expr {[$broadcast_fence yMax] - 2 * $dbu}]
set broadcast_south [expr {[$broadcast_fence yMin] + $dbu}]

set broadcast_nets [dict create]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    error "broadcast: no instance $slice"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    dict lappend broadcast_nets [$net getName] $iterm
  }
}
set broadcast_count 0
set broadcast_split 0
dict for {name iterms} $broadcast_nets {
  if {[llength $iterms] < 2} {
    continue
  }
  set net [$block findNet $name]
  foreach iterm $iterms {
    set slice [[$iterm getInst] getName]
    if {$slice eq "u_slice2"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $slice {
      u_slice3 {
        set y [expr {max($broadcast_south, min($broadcast_north, $pin_y))}]
      }
      default {
        set y $broadcast_north
      }
    }
    set buffer [odb::dbInst_create $block $broadcast_master broadcast_$broadcast_count]
    $buffer setLocation $broadcast_x $y
    $buffer setPlacementStatus PLACED
    set copy [odb::dbNet_create $block broadcast_${broadcast_count}_net]
    $iterm disconnect
    $iterm connect $copy
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $copy
    incr broadcast_count
  }
  incr broadcast_split
}
if {$broadcast_count > 0} {
  global_connect
}
puts "broadcast: $broadcast_split nets to several slices, $broadcast_count BUFx12f_ASAP7_75t_L, one for each pin of slices 0, 1 and 3"
