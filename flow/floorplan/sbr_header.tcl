# Header partition floorplan

source [file join [file dirname [info script]] common.tcl]

set core [fp_rect core]
set halo $::env(MACRO_ROWS_HALO_X)

# Place the payload store on the west and east edges
set pay_lo [fp_find_macro u_pay_lo]
set pay_hi [fp_find_macro u_pay_hi]
lassign [fp_macro_size $pay_lo] pay_width pay_height
fp_place_macro $pay_lo [dict get $core x0] [expr {[dict get $core y1] - $pay_height}] MY
fp_place_macro $pay_hi [expr {[dict get $core x1] - $pay_width}] \
  [expr {[dict get $core y1] - $pay_height}] R0

# Place the peer table on the north edge, pins toward the descriptor logic
set peer [fp_find_macro u_peer]
lassign [fp_macro_size $peer] peer_width peer_height
set peer_x [expr {([dict get $core x0] + [dict get $core x1]) / 2.0}]
set centre_x0 $peer_x
set centre_x1 [expr {$peer_x + $peer_width}]

# Start the rows east of the peer table on an M5 strap pair
# pdngen drops a core strap that runs within the macro grid's halo and
# spacing, so with the table centred the rows east of it began 4.6 um short
# of the nearest VSS strap and their clock buffers saw 0.60% static drop.
# The table moves west until the pair at or below its rows' west end lies
# 0.1 um inside the rows. The north pins stay where the centred table put
# them, so the top's partition pins do not move.
lassign $::env(SBR_STRAPS_M5) m5_offset m5_width m5_spacing m5_pitch
set strap_x0 [expr {[dict get $core x0] + $m5_offset - $m5_width / 2.0}]
set rows_east [expr {$peer_x + $peer_width + $halo}]
set strap_east [expr {$strap_x0 + floor(($rows_east - $strap_x0) / $m5_pitch) * $m5_pitch}]
set peer_x [expr {$strap_east - 0.1 - $halo - $peer_width}]
fp_place_macro $peer $peer_x [expr {[dict get $core y1] - $peer_height}] R0
puts [format "floorplan: rows east of u_peer begin %.3f um west of the M5 strap at %.3f um" 0.1 $strap_east]

# Keep room for hold buffers at every macro
foreach inst [list $pay_lo $pay_hi $peer] {
  fp_pin_keepout $inst $halo 5 0.5
}

# Descriptor port on the north edge, west of the peer table
set north_low [expr {[dict get $core x0] + $pay_width + $halo}]
set north_mid [expr {$centre_x0 - 3 * $halo}]
fp_edge_pins [fp_ports {desc_valid desc_ready desc_data}] north M5 \
  $north_low $north_mid [list [fp_straps M5]]

# Clock, reset, memory test and scan on the north edge, east of the peer table
set north_high [expr {[dict get $core x1] - $pay_width - $halo}]
fp_edge_pins [fp_ports {clk rst_n part_up bist_start bist_done bist_fail \
    test_mode scan_en scan_in scan_out}] north M5 \
  [expr {$centre_x1 + $halo}] $north_high [list [fp_straps M5]]

# Payload port on the west edge, routed over the store on M6
fp_edge_pins [fp_ports {pay_valid pay_ready pay_data pay_last pay_empty}] west M6 \
  [expr {[dict get $core y0] + $halo}] [expr {[dict get $core y1] - $halo}] \
  [list [fp_straps M6]]

# Egress ports on the south edge, MN west of SN
set egress {}
foreach leg {mn sn} {
  lappend egress ${leg}_valid ${leg}_ready ${leg}_data ${leg}_last ${leg}_empty \
    ${leg}_bearer ${leg}_count ${leg}_offset
}
fp_edge_pins [fp_ports $egress] south M5 \
  [expr {[dict get $core x0] + $halo}] [expr {[dict get $core x1] - $halo}] \
  [list [fp_straps M5]]

fp_check_pins
