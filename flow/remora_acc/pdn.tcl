eval [exec python3 $::env(ACC_DIR)/outline.py tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, channels and the top region, with the supply pins on the M9 straps for the chip's bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh
# M7 runs north and south only, also over the slices, where it is the one layer that the top may use. M8 and M9
# carry the mesh from the bumps, VDD and VSS straps half a pitch apart. They carry nothing else, so each rail has a
# 1.6 um strap every 5.4 um on both (30% of the layer), 1.1 um from the other rail's: the deck allows straps of at
# most 2 um and wants 1 um between wide ones. With a strap every 10.8 um the mesh gave the slices about 1.5 times
# the drop in a static analysis of acc_19's grid.
set mesh_spacing [expr {$outline(mesh_pitch) / 2 - $outline(mesh_width)}]
set m7_spacing [expr {$outline(m7_pitch) / 2 - $outline(m7_width)}]
add_pdn_stripe -grid top -layer M7 -width $outline(m7_width) -spacing $m7_spacing -pitch $outline(m7_pitch) \
  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $outline(mesh_width) -spacing $mesh_spacing -pitch $outline(mesh_pitch) \
  -offset $outline(mesh_offset)
add_pdn_stripe -grid top -layer M9 -width $outline(mesh_width) -spacing $mesh_spacing -pitch $outline(mesh_pitch) \
  -offset $outline(mesh_offset)

# Vias between M6 and M7 go at a cut pitch of 78 nm and between M8 and M9 at 114 nm, because pdngen's default
# arrays break the V6 spacing rule and the GDS wire check there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# A slice has its supply pins on M6. The top reaches them only from the M7 straps that cross it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells remora_slice -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# punt queue macros
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid queue -layers {M4 M5}
