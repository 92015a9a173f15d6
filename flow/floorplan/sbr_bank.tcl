# Bank partition floorplan

source [file join [file dirname [info script]] common.tcl]

set core [fp_rect core]
set halo $::env(MACRO_ROWS_HALO_X)
set west [dict get $core x0]
set east [dict get $core x1]
set top [dict get $core y1]

# Place the bitmaps in the north corners, pins toward the middle
set bmp_0 [fp_find_macro u_bmp_0]
set bmp_1 [fp_find_macro u_bmp_1]
lassign [fp_macro_size $bmp_0] bmp_width bmp_height
set bmp_y [expr {$top - $bmp_height}]
fp_place_macro $bmp_0 $west $bmp_y MY
fp_place_macro $bmp_1 [expr {$east - $bmp_width}] $bmp_y R0

# Stack context and window memories below them on the west and east edges
# The gap between stacked macros is two halos, so it holds no rows.
set gap [expr {2 * $halo}]
set ctx_a [fp_find_macro u_ctx_a]
set ctx_b [fp_find_macro u_ctx_b]
lassign [fp_macro_size $ctx_a] ctx_width ctx_height
set ctx_y [expr {$bmp_y - $gap - $ctx_height}]
fp_place_macro $ctx_a $west $ctx_y MY
fp_place_macro $ctx_b [expr {$east - $ctx_width}] $ctx_y R0

set win_mn [fp_find_macro u_win_mn]
set win_sn [fp_find_macro u_win_sn]
lassign [fp_macro_size $win_mn] win_width win_height
set win_y [expr {$ctx_y - $gap - $win_height}]
fp_place_macro $win_mn $west $win_y MY
fp_place_macro $win_sn [expr {$east - $win_width}] $win_y R0

# Keep room for hold buffers at every macro
foreach inst [list $bmp_0 $bmp_1 $ctx_a $ctx_b $win_mn $win_sn] {
  fp_pin_keepout $inst $halo 5 0.5
}

# Ports on the south edge in data-flow order, with the clock in the middle
set ports [fp_ports {req_valid req_ready req_data rsp_valid rsp_ready rsp_data \
  fbq_valid fbq_ready fbq_data bist_start bist_done bist_fail part_up \
  test_mode scan_en scan_in scan_out}]
set middle [expr {[llength $ports] / 2}]
set ports [linsert $ports $middle clk rst_n]
fp_edge_pins $ports south M5 [expr {$west + $halo}] [expr {$east - $halo}] \
  [list [fp_straps M5]]

fp_check_pins
