# Top power grid

# Connect supplies of the cells and partitions
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps for the top's own cells
lassign $::env(SBR_STRAPS_M5) m5_offset m5_width m5_spacing m5_pitch
lassign $::env(SBR_STRAPS_M6) m6_offset m6_width m6_spacing m6_pitch
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

# M7 straps over everything, landing on the partitions' M6 pins
# Sign-off's solver puts a partition's current into the middle of each of its
# M6 supply pins, so the M7 straps of each rail stand 2.7 um apart to keep
# that point near a strap. The top routes almost no signals on M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0

# M8 and M9 mesh under the bumps
# VDD bumps stand at 25 + 50i um in x and y from the die origin and VSS bumps
# 25 um further. An offset places a strap's centre line, and a stripe starts
# with ground unless told otherwise. The M9 straps are centred on the bump
# columns, VDD at x = 25 + 50i um. The M8 straps alternate every 3.125 um with
# VDD at y = 21.875 + 6.25j um, so every 16 um pad also covers M8 straps of
# its own rail.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_y [expr {[[$block getCoreArea] yMin] / $dbu}]
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {3.125 - $mesh_width}] \
  -pitch 6.25 -offset [expr {21.875 - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {25 - $mesh_width}] \
  -pitch 50 -offset [expr {25 - $core_x}] -starts_with POWER

# Vias
# The kit's deck wants 45 nm between V6 cuts and wider spacing of V8 cuts
# than pdngen's default arrays give, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition grid with only the M6 to M7 connection
# The top's core straps stop at this halo around each partition. It is half
# the rows' halo, so the M5 straps still reach the rail of the last row below
# a partition. At the full halo that rail was fed only from the channels.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partition -voltage_domains CORE -macro \
  -cells [lsort -unique $partitions] -halo [lrepeat 4 [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]] \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
