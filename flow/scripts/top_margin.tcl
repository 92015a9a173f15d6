# Partition margins in the top's repairs
# Sourced by flow/scripts/top_cts.tcl and by the top's ECO swap scripts.

# Time the partitions' outputs late and their inputs' hold high in the top's flow
# The partitions' timing views under-read their clock-to-output arcs against
# flat timing. In the clean run of commit f613c15, u_bank0's fbq_ready took
# 410.1 ps at SS through the view in the top's sign-off, and 428.2 ps from
# the clock pin in flat timing, 4.4% more: the feed brings the clock to the
# pin with 74.6 ps of slew, and the views and port tables were written with
# the pin driven by an ideal or a BUFx4 edge. Flat timing missed that path
# by 10.2 ps while the top met it by 9.3 ps. The top's clock tree repair and
# its ECO therefore time every partition's cell arcs with a late derate of
# 1.10 in place of the constraints' 1.05, which leaves that 4.4% on the
# top's side of each path.
#
# The views' hold times at the partition inputs are low for the same kind of
# reason. In the build of commit 4b21b3e, the bank's fast view holds
# scan_in[0] for 101.3 ps (rise) after clk, while the bank's own timing
# needs 120.0 ps there without uncertainty: capture flop clocked 173.3 ps
# after clk with the late derate, 5.3 ps of library hold, 58.6 ps of data
# path from the pin. Taken with the early derate on the capture clock
# (173.3 * 0.95 / 1.05 = 156.8 ps) the view's figure is met within 2 ps, so
# the view under-reads each input's hold by about a tenth of the capture
# clock's latency, 16 ps here. Flat timing in shift then missed the hop from
# the top's scan_head_q[16] into u_bank2/scan_in[0] by 11.5 ps at FF where
# the top's sign-off, through the view, met it by 11.8 ps (the slow feed edge
# at the pin took the other part; the feed's last buffer now stands at the
# pin). The top's repairs therefore time the partitions' timing checks with
# an early derate of 1.20, which raises the hold time that each partition
# input needs by 20%: 101.3 ps becomes 121.6 ps, just above the 120.0 ps that
# the bank needs at that pin. A hold derate acts on hold checks only (a
# scratch session on the bank: -early -cell_check moved the hold slack and
# left setup; -late moved setup alone). The tree stage also gives each
# partition scan input delay cells up to a wider hold margin
# (top_scan_in_hold in top_cts.tcl), since no threshold swap of the ECO can
# mend that hop once it is routed.
#
# Sign-off, flat timing and the port checks read the constraints alone.
proc top_partition_margin {{derate 1.10} {hold_derate 1.20}} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match sbr_* [[$inst getMaster] getName]]} {
      lappend partitions [$inst getName]
    }
  }
  if {[llength $partitions] == 0} {
    error "top_cts: no partition instance for the output margin"
  }
  set_timing_derate -late -cell_delay $derate [get_cells $partitions]
  set_timing_derate -early -cell_check $hold_derate [get_cells $partitions]
  puts "top_cts: partition arcs timed with a late derate of $derate and their hold checks with an early derate of $hold_derate: [join [lsort $partitions] { }]"
}
