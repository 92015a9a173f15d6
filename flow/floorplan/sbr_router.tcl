# Router top floorplan

source [file join [file dirname [info script]] common.tcl]

set core [fp_rect core]
set halo $::env(MACRO_ROWS_HALO_X)
set west [dict get $core x0]
set east [dict get $core x1]

# Partition origins stay on a 0.192 um grid, which is a whole number of M5,
# M6 and M7 pitches, so their pins and straps fall on the top's tracks.
set grid 0.192

# Place the banks in a row along the north edge, channels between them
set banks {}
foreach index {0 1 2 3} {
  lappend banks [fp_find_macro u_bank$index]
}
lassign [fp_macro_size [lindex $banks 0]] bank_width bank_height
set channel [expr {($east - $west - 4 * $bank_width) / 3.0}]
set pitch [expr {floor(($bank_width + $channel) / $grid) * $grid}]
set bank_x [expr {ceil($west / $grid) * $grid}]
set bank_y [expr {floor(([dict get $core y1] - $bank_height) / $grid) * $grid}]
foreach bank $banks index {0 1 2 3} {
  set x [expr {$bank_x + $index * $pitch}]
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
}

# Keep the channels free of cells
foreach left [lrange $banks 0 2] right [lrange $banks 1 3] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  fp_hard_blockage [fp_um [$left_box xMax]] [fp_um [$left_box yMin]] \
    [fp_um [$right_box xMin]] [dict get $core y1]
  puts [format "floorplan: channel %s to %s is %.2f um" [$left getName] [$right getName] \
    [fp_um [expr {[$right_box xMin] - [$left_box xMax]}]]]
}

# Place the header partition in the middle of the south edge
# Four rows stay free under it, so that the buffers between its egress pins
# and the top's MN and SN ports sit right above the ports.
set header [fp_find_macro u_header]
lassign [fp_macro_size $header] header_width header_height
set header_x [expr {round(($west + $east - $header_width) / 2.0 / $grid) * $grid}]
set header_y [expr {ceil(([dict get $core y0] + $halo + 4 * 0.27) / $grid) * $grid}]
place_macro -macro_name [$header getName] -location [list $header_x $header_y] \
  -orientation R0 -exact
$header setPlacementStatus FIRM
foreach inst [concat $banks [list $header]] {
  set box [$inst getBBox]
  puts [format "floorplan: %-10s R0 at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] \
    [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
}

# Put the MN and SN ports right under the header's own egress pins
set egress 0
foreach iterm [$header getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(mn|sn)_} $pin]} {
    set box [$iterm getBBox]
    fp_pin_at $pin south M5 [fp_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    incr egress
  }
}
puts "floorplan: $egress egress ports under u_header"

# Ingress, clock and reset west of the header
set header_box [$header getBBox]
fp_edge_pins [fp_ports {in_valid in_ready in_data in_last in_empty in_bearer in_length \
    clk rst_n}] south M5 [expr {$west + $halo}] [expr {[fp_um [$header_box xMin]] - $halo}] \
  [list [fp_straps M5]]

# Feedback and test ports east of the header
fp_edge_pins [fp_ports {fb_valid fb_ready fb_data tck trst_n mbist_start mbist_done \
    mbist_fail test_mode scan_en scan_in scan_out}] south M5 \
  [expr {[fp_um [$header_box xMax]] + $halo}] [expr {$east - $halo}] [list [fp_straps M5]]

fp_check_pins
