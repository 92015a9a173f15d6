# Row cuts under hard blockages

# Cut every row where it crosses a hard placement blockage. Left in place,
# those rows get endcaps and taps inside the blockage, and the detailed
# placer then fails its row check on them (DPL-0004, DPL-0033).
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
puts "cut_channel_rows: [llength $hard] hard blockages"

set cuts 0
foreach box $hard {
  set bx0 [$box xMin]
  set bx1 [$box xMax]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} {
      continue
    }

    # Keep the parts west and east of the blockage, on whole sites
    set site [$row getSite]
    set site_width [$site getWidth]
    set x0 [$row_box xMin]
    set x1 [$row_box xMax]
    set y [$row_box yMin]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($bx0 - $x0) / $site_width)}]
    set east_start [expr {$x0 + int(ceil(double($bx1 - $x0) / $site_width)) * $site_width}]
    set east_sites [expr {max(0, ($x1 - $east_start) / $site_width)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cuts
  }
}
puts "cut_channel_rows: cut $cuts rows"
