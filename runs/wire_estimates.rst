Wire estimates and the top's clock feeds
=========================================

The last top run missed setup by 57.3 ps at SS in sign-off, flat timing
missed by 83.9 ps, and the port register skew script failed on four of five
boundaries. The record of that run blamed the flow's clock wire estimate,
which was said to be 130 ps slower than the extraction. This comparison
shows that the estimate was close, and that the port skew script was wrong.

Comparison
----------

``make wire-estimates`` reads each level's routed layout and SPEF from its
last sign-off run (commit ad29a11 layouts) and compares them with the flow's
placement estimate (``flow/scripts/set_rc.tcl``: the platform's signal RC,
clock wires on M5). Resistance and capacitance are given per um of the pin
box of every two-pin net of at least 20 um, weighted by length.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - two-pin nets
     - median box (um)
     - extracted (ohm/um)
     - extracted (fF/um)
     - estimate (ohm/um, fF/um)
   * - ``sbr_router``
     - signal
     - 2,075
     - 58.4
     - 27.8
     - 0.173
     - 32.3, 0.173
   * - ``sbr_router``
     - clock (the feeds)
     - 20
     - 81.5
     - 22.0
     - 0.182
     - 19.3, 0.172
   * - ``sbr_header``
     - signal
     - 880
     - 33.2
     - 24.6
     - 0.159
     - 32.3, 0.173
   * - ``sbr_bank``
     - signal
     - 615
     - 29.5
     - 30.8
     - 0.154
     - 32.3, 0.173

The partitions' clock trees have almost no two-pin nets, so only the top's
feeds give a clock figure. Clock arrivals were compared directly at every
register clock pin of the top (``scripts/rc_clock_compare.tcl``, SS):

.. list-table::
   :header-rows: 1

   * - pin
     - estimate, clocks on M5 (ps)
     - estimate, fitted clock RC (ps)
     - extracted (ps)
   * - 4,300 register clock pins, mean difference
     - +5.5
     - +16.8
     - 0
   * - ``u_bank0/clk``
     - 307.7
     - 307.4
     - 289.9
   * - ``u_bank1/clk``
     - 278.6
     - 276.1
     - 291.3
   * - ``u_bank2/clk``
     - 282.7
     - 284.3
     - 306.0
   * - ``u_bank3/clk``
     - 256.7
     - 261.3
     - 289.2
   * - ``u_header/clk``
     - 296.5
     - 296.0
     - 297.0

The estimate is within 5.5 ps of the extraction at the top's registers,
and the signal estimate is within 16% on the pessimistic side. Fitting the
clock RC to the feeds (22.0 ohm/um, 0.182 fF/um) moved the registers 11 ps
further off and the feeds by less than 5 ps, so the estimates stay as they
were. The feeds still differ from the extraction by -18 to +33 ps, net by
net, which no per-um value removes. They are therefore trimmed again on the
global route and on the extracted routed top (below).

The cause
---------

``scripts/port_skew.tcl`` extracted the routed database and then timed it,
but OpenROAD's ``extract_parasitics`` does not annotate the timer. Every
wire was timed as a bare pin load. That is where the 130 ps came from:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - port skew script, before
     - port skew script, SPEF read back
     - sign-off
   * - ``u_bank3/clk`` arrival
     - 103.3 ps
     - 289.2 ps
     - 289.2 ps
   * - mean top register on the ``u_bank3`` boundary
     - 352.1 ps
     - 513.9 ps
     -
   * - bank port register latency, mean
     - 238.4 ps
     - 289.6 ps
     -
   * - header port register latency, mean
     - 225.5 ps
     - 306.1 ps
     -

The top's clock feeds were balanced on the partitions' port register
tables, which that script writes, so the banks' port registers were
clocked about 50 ps and the header's about 80 ps later than the tree
assumed. Read with the fixed script, all five boundaries of the last top
fail, with the partitions 50 to 90 ps late on average.

Fixes
-----

* ``scripts/port_skew.tcl`` writes the extraction to SPEF and reads it
  back, with the platform's via resistance on the cut layers as sign-off
  sets it. The port tables are written again before the top's tree.
* ``eco/sbr_router/1_clock_feeds.tcl`` trims the feeds on the extracted
  routed top. It swaps the threshold flavor of the feed buffers, the
  register tree's root delays and the ``tck`` delays, which share one
  footprint and need no new wire. Each swap is tried alone and undone, and
  the set of swaps that best cancels the lateness at both corners is then
  applied at once. The timer drops the parasitics of a replaced cell's nets,
  so every trial annotates the whole design again. A first version that
  kept swapping without annotating again read the feeds up to 115 ps early
  and was dropped; its figures are not used.
* The same trim runs on the global route's parasitics, ahead of the flow's
  repair after global route. On a copy of the last top's global route it
  took the five boundaries from -11 to -50 ps (top registers late) to within
  +16 and -24 ps by the root delays, and to within +7 and -15 ps at both
  corners by the feeds.

What was not checked
--------------------

The comparison covers two-pin nets only. The spine's broadcast nets have
five pins and extracted at 412 ps of slew against 290 ps estimated; they are
handled by a repair margin (see the run table), not by the estimate.
