Top placement on the designed floorplan
=======================================

The top (``sbr_router``) was taken through floorplan, global placement,
detailed placement and the flow's post-placement timing repair on the
designed floorplan, with ``u_bank0`` to ``u_bank3`` and ``u_header`` as
macros. Timing was read at 1.0 GHz at the slow (SS) and fast (FF) corners with
ideal clocks and placement parasitics. Every figure here rests on abstracts
of placed partitions and on typical-only SRAM models, so all are estimates.

.. image:: sbr_router_place.png

You can repeat the run with one command, which writes the views, floorplans
and places the top in ``build/flow/sbr_router`` and runs the flow's repair
(``3_6_place_repair_timing.odb``)::

    make -f mk/flow.mk place-repair-sbr_router \
      VIEW_ODB_sbr_bank=build/floorplan/sbr_bank/results/asap7/sbr_bank/base/3_place.odb \
      VIEW_ODB_sbr_header=build/floorplan/sbr_header/results/asap7/sbr_header/base/3_place.odb

Without the two variables the views come from the newest database in each
partition's own build under ``build/flow``.

Partition views
---------------

The views were written by ``make -f mk/flow.mk views`` from the floorplan
trials' placed databases, given on the command line as ``VIEW_ODB_sbr_bank``
and ``VIEW_ODB_sbr_header``. Each corner is written in an openroad session of
its own (10 to 13 s each, about 35 s a partition) from the partition's SDC
without ``set_driving_cell``, and the LEF is written with the slow view.

.. list-table::
   :header-rows: 1

   * - partition
     - source database
     - outline (um)
     - clock-to-output, slow and fast (ps)
   * - ``sbr_bank``
     - ``build/floorplan/sbr_bank/.../3_place.odb`` (density 0.50)
     - 108.378 x 165.24
     - ``rsp_valid`` 189 and 93
   * - ``sbr_header``
     - ``build/floorplan/sbr_header/.../3_place.odb`` (density 0.50)
     - 214.866 x 93.96
     - ``mn_data[10]`` 290 and 161

The first views made every partition output look 550 to 760 ps early at the
top. The model of a placed partition is timed with an ideal clock, but
``write_timing_model`` still records the delay of the unbuffered clock gates
as the clock tree path, and the top subtracts that path from each
clock-to-output arc while its own clock is ideal::

    timing_type : max_clock_tree_path;   values("767.42047");    sbr_bank, SS
    timing_type : max_clock_tree_path;   values("1067.97485");   sbr_header, SS
         0.0    0.0 ^ u_header/clk (sbr_header)
      -757.6 -757.6 ^ u_header/mn_data[10] (sbr_header)

``flow/scripts/write_views.tcl`` now sets both clock tree paths to zero when
the database is from before the clock tree, and stops if it does not find
them. The first top trial read +20.9 ps of setup slack with those views,
which was false.

Outputs that a tie cell holds inside a partition (``mn_offset`` and
``sn_offset`` bits 2, 3 and 6 of the header, ``rsp_data`` bits 1 and 2 of
the bank) have no arc in the model. The top's early sign-off on its placed
database therefore failed::

    FAIL  constrained  23 of 26 items passed, 58 s
            fail endpoints/func: 6 endpoints are unconstrained: mn_offset[2], mn_offset[3], mn_offset[6], ...

The view script now gives such pins their constant as a Liberty function,
and the same run gives ``SIGNOFF PARTIAL`` with all five early checks
passed.

Floorplan and placement
-----------------------

The first placement stopped in legalization::

    [WARNING DPL-0004] Placed in rows check failed (3678).
     PHY_EDGE_ROW_1000_2_Left_2409
    [ERROR DPL-0033] detailed placement checks failed.

Tapcell had put endcaps on the rows inside the three bank channels, which
the floorplan closes with hard blockages. ``flow/scripts/cut_channel_rows.tcl``
(``PRE_TAPCELL_TCL``) cuts every row under a hard blockage before the taps go
in. It cut 1,839 rows, and endcaps fell from 5,334 to 1,656.

Placement then ran clean. The whole run took 8 min 48 s on 4 threads, of
which the views took about 70 s, global placement 3 min 47 s and the repair
41 s. The cells gather in the spine under the banks and in a
column west of ``u_header`` that carries the payload to its west port. The
east part of the south band, which holds feedback, memory test and test
logic, stays nearly empty. A global route of the repaired trial below gave no
overflow on M2 to M7 (9.6% of the resources used, 440,286 um of wire), so the
15% of tiles that the placer's congestion estimate flagged is not a concern.

Egress ports
------------

The top's ``mn_*`` and ``sn_*`` outputs come straight from ``u_header``, so
the header's clock-to-output arc and the top's wire and port buffer must fit
in 550 ps less 30 ps of uncertainty. With the header on the south edge of the
core, no row lies between its egress pins and the ports under them. The
flow's port buffers are then legalized into the rows beside the header, a
median of 80.5 um and at most 225.7 um from their ports, and each egress
signal makes that trip twice. The worst one reaches its buffer at x = 7.3 um
and comes back to its port at x = 227.1 um::

    0.0    0.0 ^ u_header/clk (sbr_header)
    365.8  365.8 ^ u_header/mn_count[12] (sbr_header)
     95.5  461.3 ^ wire6970/Y (BUFx12f_ASAP7_75t_R)
     37.4  498.7 ^ wire6969/Y (BUFx16f_ASAP7_75t_R)
    122.5  621.3 ^ output453/Y (BUFx2_ASAP7_75t_L)
    155.1  776.4 ^ mn_count[12] (out)
                -256.4   slack (VIOLATED)

Sign-off wants a buffer between every port and a macro pin, so the buffers
cannot simply be left out. In a trial, ``u_header`` was raised by 3.072 um
(its origin from y = 2.304 to 5.376 um), which leaves four rows between
the core edge and the header's 2 um halo. The port buffers then sit under
their own pins, at most 3.0 um from their ports, and the worst egress path
fits with room to spare::

    339.7  339.7 ^ u_header/sn_data[156] (sbr_header)
     33.9  373.6 ^ output896/Y (BUFx2_ASAP7_75t_L)
      0.6  374.1 ^ sn_data[156] (out)
                 145.9   slack (MET)

The trial used a copy of the floorplan script with that one change. The
committed floorplan still places the header on the core edge, and the
picture above is of that run.

Results
-------

Setup is at the slow corner and hold at both, each read alone with one
corner loaded. Cells exclude taps and endcaps. Utilization counts cells,
taps and macros over the core, and the cells alone take 7.6 to 7.8% of the
core outside the partitions.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold SS, FF (ps)
     - cells
     - utilization
   * - committed floorplan
     - placed
     - -256.4
     - -23.66
     - 209
     - +38.5, +12.6
     - 22,540
     - 70.3%
   * - committed floorplan
     - repaired
     - -128.0
     - -6.28
     - 147
     - +38.5, +12.6
     - 22,444
     - 70.3%
   * - header raised 3.072 um
     - placed
     - -103.4
     - -0.51
     - 10
     - +37.9, not read
     - 22,370
     - 70.3%
   * - header raised 3.072 um
     - repaired
     - -52.3
     - -0.14
     - 5
     - +38.0, +12.3
     - 22,368
     - 70.3%
   * - header raised 3.072 um
     - repaired, global route estimate
     - -158.8
     - -5.11
     - not counted
     - +40.0, not read
     - 22,368
     - 70.3%

On the committed floorplan 199 of the 209 failing endpoints are egress
ports. An earlier run on the same floorplan read -259.6 ps placed and
-125.5 ps repaired, so runs differ by a few picoseconds. With the header
raised, only five of ``u_bank0``'s scan outputs (``scan_out[1]``, ``[2]``,
``[3]``, ``[6]`` and ``[7]``) fail after repair. Those chains cross about
400 um of the die to the test ports east of the header and are timed at
450 ps of output delay at 1 GHz in every mode but shift. The fast corner
meets setup (+76.6 ps) and its worst hold is on ``u_tck.start`` (+12.3 ps),
with ideal clocks.

Paths across the boundaries
---------------------------

.. list-table::
   :header-rows: 1

   * - path
     - slack, header raised and repaired (ps)
     - slack, global route (ps)
   * - ``u_bank3/rsp_valid`` to ``u_merge.g_bank[3].u_return.out_valid``
     - +398.7
     - not read
   * - ``u_dispatch.req_valid[3]`` to ``u_bank3/req_valid``
     - +413.2
     - not read
   * - ``u_header/desc_ready`` to ``u_merge.desc_data[152]``
     - +165.5
     - not read
   * - ``mn_ready`` to ``u_header/mn_ready``
     - +266.5
     - not read
   * - ``u_bank0/fbq_ready`` to ``u_counters.counters[126]`` (``reports_in``)
     - +43.6
     - not read
   * - ``u_merge.u_local.store[0][31]``, inside the top
     - +49.4
     - -57.5
   * - ``u_bank0/scan_out[1]`` to ``scan_out[1]``
     - -45.1
     - -74.1
   * - ``u_dispatch.req_data[111]`` to ``scan_out[41]``
     - +71.1
     - -126.2

The responses leave each bank into its own return register beside the bank,
and requests reach the far bank with over 400 ps to spare, so no long spine
wire needs one of the three spare cycles for a relay register. The worst
functional path across a boundary runs from ``u_bank0``'s ``fbq_ready``
through the feedback router's ``report_take``, which waits for all four
banks, into the carry chain of the ``reports_in`` counter. Registering
``count_report`` once before ``sbr_top_counters`` takes the carry chain off
that path at the cost of one cycle on a statistics counter.

Not run
-------

No clock tree, routing or sign-off timing was run at the top. Hold was read
before the tree, with ideal clocks. The views are of placed partitions, so
their arcs have no insertion delay and their clock pins carry the whole
unbuffered clock load (1.4 to 1.8 pF). The typical views are written but not
read by the flow. The view script was also run once on a bank database
after the clock tree (``4_cts.odb``), where its clock pin takes 16 fF, its
clock tree path is 213 to 272 ps and ``rsp_valid`` leaves 450 ps (slow) and
260 ps (fast) after the clock. ``make views`` itself takes only a routed or
a placed database. ``scripts/flat_timing.tcl`` needs every level's sign-off
netlist and parasitics and exits 1 without them. It was run once on
netlists and placement-estimated SPEF of the placed levels, which it read
and linked, but with unbuffered clocks its slacks mean nothing. The header
raise was tried in a scratch copy of the floorplan script and is not
committed.

Partition scan outputs
----------------------

The committed floorplan now raises the header, and the top's placement
repair ended at -63.6 ps with four scan outputs of ``u_bank0`` failing. Each
partition chain went straight from the partition's ``scan_out`` pin, on the
south edge of ``u_bank0`` in the far west, to the top's ``scan_out`` port
in the test group at the east end of the south edge, about 400 um away. In
``func`` and ``mbist`` that path is held to 450 ps of output delay::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* | ... | -122.806 |       -1.1 |     -442.1 |      9 | scan_out[1]
    final | ... |  -63.566 |        0.0 |     -136.7 |      4 | scan_out[1]

The stitch now ends each of the 40 partition chains on a top flop of
``clk`` placed near the chain's port, and that flop drives the port. The 40
flops come out of the top's own chains, which stay at 532 to 533 flops. The
long wire then runs from the partition into a scan input, as a full-cycle
path between flops, and the port sees only the short path from that flop.
The flops chosen are mostly ``u_mbist.fail_flags`` and feedback skid
entries, 132 to 197 um from their ports. No flop in the east of the
south band lies closer, because that area holds few cells. The same
command, with the views kept as they were (below), gives::

    final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   25.553 |        0.0 |        0.0 |      0 | u_dispatch.pay_data\[101\]$_SDFFCE_PP0P_/D

     273.29  273.29 ^ u_bank0/scan_out[1] (sbr_bank)
      ...    683.38 ^ u_mbist.fail_flags[22]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
             246.73   slack (MET)
      91.84   91.84 ^ u_mbist.fail_flags[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      ...    195.59 ^ scan_out[1] (out)
             324.41   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - WNS placed (ps)
     - WNS repaired (ps)
     - TNS repaired (ps)
     - failing endpoints
     - worst path after repair
   * - partition chains straight to their ports
     - -122.8
     - -63.6
     - -136.7
     - 4
     - ``u_bank0/scan_out[1]`` to ``scan_out[1]``
   * - partition chains ended on a top flop
     - -2.7
     - +25.6
     - 0
     - 0
     - ``u_dispatch.pay_data[101]``

Read again from ``3_6_place_repair_timing.odb`` with placement parasitics,
the worst setup paths at the slow corner are ``u_dispatch.pay_data[101]``
(+24.6 ps), ``scan_out[43]`` (+27.7 ps, the end of one of the top's own
chains) and ``in_ready`` (+27.9 ps). The worst path out of a partition's
scan output is the one above (+246.7 ps). The worst hold is +15.3 ps, read
with ideal clocks. The repaired top has 22,429 cells, and global placement
with the stitch took 4 min 2 s.

``make check-floorplan-sbr_router`` now passes, with its scan checks at 48 of
48 chains, 4,299 of 4,299 flops, 40 of 40 partition chain ends and the own
chains at 533 against a limit of 585.6. ``make scan-shift-sbr_router``
passes on the stitched netlist in both clock orders. Each partition stands
in it as a black box with one shift register for each chain, at the lengths
that the partitions' own chain lists give.

The views were not written again for this run (``make -f mk/flow.mk
place-repair-sbr_router -o views -o views-sbr_bank -o views-sbr_header``),
because ``make views`` writes into each partition's build folder while
that partition's own clock tree and routing are running there. The views in
use are from each partition's ``3_place.odb``, which was still its newest
database accepted by ``make views``. No clock tree, routing or sign-off
timing was run at the top, and the partitions' netlists were not simulated
under the top.
