Top closure run
===============

The top (``sbr_router``) was rebuilt from synthesis on the views of the
partitions of "Partition rebuild" (the bank, and the header before its own
rebuild in runs/sbr_header_rebuild.rst), with ``make signoff-layout-sbr_router``
at 8 threads in ``build/flow/sbr_router``. Sign-off ran with
``make signoff-run-sbr_router SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``.
The run started from commit 8074dd9; the stages after the clock tree were
run again with the later fixes named below, so the layout is that of commit
eadcd99 except where this record says otherwise.

Changes since "Top to GDS"
--------------------------

* The port skew tables were timed with no wire parasitics at all
  (runs/wire_estimates.rst). Read correctly, the bank's port registers sit
  at 290 ps and the header's at 306 ps, not 238 and 226 ps, and the tree was
  balanced on those tables again.
* Each partition chain runs through a plain head and tail register that the
  top RTL now holds (doc/dft.rst), so equivalence and the RTL check compare
  the partitions' scan inputs.
* The ``tck`` flops lead their chain ahead of its lockup latch, and the
  ``tck`` tree is delayed to the ``clk`` registers (28 BUFx2 at the tree's
  root).
* The M9 straps stand on the bump columns, with M8 every 6.25 um and M7
  every 2.7 um, and sign-off feeds each supply at the bumps
  (doc/floorplan.rst).
* Repair keeps 30% slew and 20% capacitance margin, and the SDC limits every
  pin's transition to 320 ps, partition pins included.
* The feeds are trimmed by threshold swaps at global route and again on the
  extracted routed top, and the last setup and hold misses are taken by
  threshold swaps (``eco/sbr_router``).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - result
   * - placement
     - 8 min
     - 4,299 scan flops and 80 plain head and tail registers, 48 chains
   * - clock tree and feeds
     - 12 min
     - feeds within -14.4 to +15.7 ps of their boundaries at SS (placement
       parasitics); ``tck`` registers 4.9 ps from the ``clk`` registers
   * - global route, repair and trim
     - 28 min
     - no overflow; 1,208 hold buffers inserted (3,595 in the top);
       the trim took the boundaries from -59.1 to -4.7 ps to -30.4 to
       +10.7 ps over both corners
   * - detailed route
     - 27 min
     - 9,158 violations after the first pass, 0 after the last
   * - ECO (feeds, func swaps, shift swaps)
     - 25 min
     - 100 threshold swaps; feeds within -1.0 to +6.8 ps at SS and -18.8 to
       +8.9 ps at FF of their boundaries

The feeds against their boundaries on the extracted routed top, before and
after the ECO's feed step (ps, positive when the partition's port
registers are clocked after the top's)::

    top_cts: routed start u_bank0   slow +21.9  fast  -1.5
    top_cts: routed start u_bank1   slow +23.9  fast -13.5
    top_cts: routed start u_bank2   slow +30.6  fast +14.7
    top_cts: routed start u_bank3   slow +44.2  fast +24.9
    top_cts: routed start u_header  slow +37.8  fast +14.8
    top_cts: routed end   u_bank0   slow +3.3  fast  -7.0
    top_cts: routed end   u_bank1   slow +6.8  fast -18.8
    top_cts: routed end   u_bank2   slow -0.1  fast  +5.1
    top_cts: routed end   u_bank3   slow -1.0  fast  +8.9
    top_cts: routed end   u_header  slow -0.8  fast  +2.6

The feeds' wires scale less from the fast to the slow corner than the
partitions' trees, which is why the corners do not close together.

The first ECO lost the routing's patches
----------------------------------------

The first ECO extracted the routed top in its own session and then wrote
the database. ``extract_parasitics`` drops the min-area patches of the
routing, and sign-off found 18,598 M2 min-area markers, 2,336 corner
spacing markers and five database wires missing from the GDS. The ECO
steps now extract in a session of their own (``flow/scripts/eco_extract.tcl``).
The 100 swaps that the first ECO had chosen on correct parasitics were
listed from its database and applied, by a one-off script, to the routed
database, whose patches are intact; the final report and GDS were made from
that. The fixed ECO steps were not run again on this layout, so it is not
shown here that they choose the same 100 swaps.

Sign-off
--------

The first whole run on the final layout passed every check but four.
Slack, clocks and electrical were open on their pending rows, and levels
failed because the header's last sign-off report predates the top RTL's
change (``changed since: rtl/sbr_router.sv``). The header's sign-off was
run again on its unchanged layout (SIGNOFF OPEN on its four rows), and the
top's whole run again beside it. That second run read the header's report
while the header's run had emptied its folder, so it failed levels once
more (``no run of its own has judged this GDS``), with every other figure
unchanged; its figures are the ones in runs/signoff.csv. Run alone after
the header's report was written,
``signoff run signoff/sbr_router.toml --only levels`` gives OPEN (the
header's run is open). No third whole run was made, so the recorded
verdict of the top is SIGNOFF FAIL on levels alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - before ("Top to GDS")
   * - equiv, rtl
     - pass; 11 of 15,288 RTL compare points rest on 20,000 random cycles
     - open, 40 partition scan inputs differed
   * - crossings, gatesim, mutants, coverage, bench
     - pass (12 of 12, 20 of 20, the draw, 10 runs)
     - pass
   * - routing, DRC, LVS
     - pass
     - pass
   * - IR, fed at the bumps
     - pass, 1.34% VDD, 1.46% VSS (2.5% allowed)
     - open, 8.3% and 4.8%, fed from nine M9 pin shapes
   * - slew (electrical)
     - pass, no pin over 320 ps
     - open, 118 pins, worst 412.6 ps
   * - setup, SS
     - open, -37.1 ps, one endpoint (``scan_in[42]`` into a ``tck``
       register's SI); every register-to-register path meets setup
     - open, -57.3 ps, 165 endpoints
   * - hold
     - open, -10.2 ps at FF on 56 input endpoints; -78.7 ps in shift at SS
       on ``scan_in[42]``
     - open, -348 ps in shift, ``u_tck.request`` into the MBIST synchronizer
   * - output hold, shift
     - pass
     - open, -193 ps at ``scan_out[47]``
   * - port buffers (electrical)
     - open, ``scan_in[42]`` meets a flop with no buffer
     - pass
   * - port register skew (clocks)
     - open, 81.5 ps at SS (50 allowed), 2 of 807 port registers
       (``scan_head_q[9]`` and one more)
     - pass
   * - levels
     - open when run alone after the header's run (see above)
     - open, the header's own run open

The remaining misses have one cause each. The stitch joined the ``tck``
group at the head of chain 42 straight to its port, with no buffer, and the
flow's own mode keeps no hold check from ``clk`` to ``tck``, so nothing
repaired it. The input hold misses appeared because hold repair ran before
the global-route trim moved the register tree by up to 30 ps. The trim has
to come after repair, since the estimator refuses any repair after a master
swap outside the resizer (EST-0104). The partition chains' head registers
are clocked about 80 ps after the mean by the tree as built.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - before
   * - flat timing (``make flat-timing``)
     - pass, 0 of 4 runs fail; the worst boundary is ``u_header`` at
       +32.6 ps setup (SS) and +6.1 ps hold (FF); the design's worst paths
       are the ``scan_in[42]`` and input port misses above
     - fail, -83.9 ps setup and -17.5 ps hold across boundaries
   * - port register skew (``make port-skew``, 30 ps)
     - fail on 4 of 5 boundaries at SS (worst 84.1 ps, ``u_bank1``) and on
       3 of 5 at FF; the worst registers are the partition chains' head
       registers, late by up to 84 ps, and a few early ones on ``u_bank0``
       (-63 ps); the other registers lie within about 30 ps
     - fail on 4 of 5, up to 144 ps
   * - scan shift simulation, top
     - pass, 48 chains, 4,379 top and 34,948 partition flops
     - pass
   * - scan capture simulation, top
     - pass (the top holds no memory; the five partitions see the capture)
     - not run
   * - four-state check
     - pass
     - pass
   * - IR sum (``make ir-sum``)
     - pass, VDD 1.34% + 0.60% (header) = 1.94%, VSS 1.46% + 0.46% (bank)
       = 1.93%
     - fail, 8.9% VDD, 5.3% VSS

Not checked
-----------

* The top is built on the header of "Partition rebuild". The header rebuilt
  in runs/sbr_header_rebuild.rst passes its own former misses, but the top
  was not built on its views, so the top's timing, IR and flat timing do not
  cover it.
* The fixed ECO steps (extraction in a session of their own) did not run on
  this layout.
