# Partition power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the M6 straps as the partition's supply pins
lassign $::env(SBR_STRAPS_M5) m5_offset m5_width m5_spacing m5_pitch
lassign $::env(SBR_STRAPS_M6) m6_offset m6_width m6_spacing m6_pitch
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supply pins are M4 stripes across the whole macro. Denser M5
# straps over each macro pick them up, and the core M6 straps cross above.
# Only R0 and MY are used, since a turned macro would run its M4 pins
# beside the M5 straps.
# The core straps stop at this halo around each macro. It is half the rows'
# halo, so the straps run on over the rail of the last row below a macro.
# With the rows' full halo they stopped 20 nm short of that rail, whose
# vias were then left out, and the header's row under u_peer was fed only
# along its M2 rail from 33 um away (3.16% static drop in sign-off).
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY} \
  -halo [lrepeat 4 [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch 2.16 -offset $m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
