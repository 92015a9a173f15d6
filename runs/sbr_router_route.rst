Top clock tree and routing
==========================

These runs took the top (``sbr_router``) from fresh views of the routed
partitions through floorplan, placement, clock tree synthesis and global
routing with ORFS in ``build/flow/sbr_router``, at 4 threads. Figures are
the flow's own, read at 1.0 GHz with placement or global-route parasitics,
one corner at a time. Every figure rests on abstracts of the partitions and
on typical-only SRAM models inside them, so all are estimates.

You can repeat the runs with::

    make -f mk/flow.mk views
    make -f mk/flow.mk place-repair-sbr_router -o views -o views-sbr_bank -o views-sbr_header
    make -f mk/flow.mk grt-sbr_router SBR_PORT_LATENCY_DIR=$PWD/build/sbr_router_route/port_skew

The last command builds the clock tree first, and
``make -f mk/flow.mk final-sbr_router FLOW_THREADS=5`` goes on to detailed
routing, fill and GDS. ``SBR_PORT_LATENCY_DIR`` names
the folder that holds the partitions' port register tables
(``sbr_bank_slow.tsv`` and so on), written by ``scripts/port_skew.tcl`` for
each partition and corner on its ``6_final.odb``::

    PORT_SKEW_LEVEL=sbr_bank PORT_SKEW_CORNER=slow \
      PORT_SKEW_ODB=build/flow/sbr_bank/results/asap7/sbr_bank/base/6_final.odb \
      PORT_SKEW_DIR=build/sbr_router_route/port_skew \
      openroad -no_splash -threads 2 -exit scripts/port_skew.tcl

Without the tables the clock feeds are set from the views'
``max_clock_tree_path``.

Views of the routed partitions
------------------------------

``make views`` now writes its logs and the flow's scratch folders under
``build/flow/NAME/views``, so the partitions' own builds are only read. It
took 2 min 55 s for both partitions and all three corners.

.. list-table::
   :header-rows: 1

   * - partition
     - ``max_clock_tree_path``, slow and fast (ps)
     - port register latency, slow (ps)
     - port register latency, fast (ps)
   * - ``sbr_bank``
     - 299.5 and 191.2
     - 222.3 to 264.1, mean 238.4 (658 registers)
     - 134.8 to 152.2, mean 142.5
   * - ``sbr_header``
     - 317.2 and 214.5
     - 214.3 to 240.2, mean 225.5 (920 registers)
     - 124.4 to 140.2, mean 136.8

The port registers are clocked 60 to 90 ps ahead of the partition's
``max_clock_tree_path``, because the views record the latest register of
the whole tree. The feeds below are therefore set from the mean port
register latency, which is what the port skew check compares.

The routed abstracts block M1 to M6 over the whole of each partition, so
the top can cross a partition on M7 only.

Placement
---------

Placement on the new views ran clean. Global placement took 8 min 31 s, twice
the earlier run, in routability iterations. The flow's repair after
placement ended at +8.4 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold SS, FF (ps)
     - cells
     - utilization
   * - placed and repaired
     - +4.9 (``in_ready``)
     - 0
     - +40.9, +11.7 (ideal clocks)
     - 22,153
     - 70%

The worst setup endpoints were ``in_ready`` (+4.9 ps), ``scan_out[43]``
(+11.5 ps) and ``u_bank0/scan_in[1]`` (+28.9 ps).

Clock tree
----------

``cts_macro_clocks.tcl`` takes the five partition clock pins off ``clk``
before the tree is built, and the tree builder then clocks the top's own
4,300 flops with a mean insertion of 326.9 ps (slow) and 220.8 ps (fast).
``top_cts.tcl`` then feeds each partition from the ``clk`` port along the
spine, with a ``BUFx12f`` at most every 90 um, and reads the lateness of the
partition's port registers against the mean of the top's flops::

    top_cts: feeds      u_bank3   slow pin  275.1 flops +247.7 ps  fast pin  188.5 flops +158.9 ps
    top_cts: feeds      top flops  slow mean  326.9 ps  fast mean  220.8 ps

No feed could reach a bank early enough, so ``BUFx2`` cells go between the
port and the root of the register tree until the latest partition is
balanced, and each earlier feed then gets ``BUFx2`` cells at its head.
``BUFx2`` delays scale 1.8 times from fast to slow and the partitions' trees
1.6 times, so the balance is set on the lateness averaged over both corners.

The first trial balanced on ``max_clock_tree_path`` and on the slow corner
alone. It needed 13 root buffers, put the top's flops at 572 ps, and left
``u_bank3`` at -18.0 ps slow and +15.6 ps fast. The committed run balances on
the port register means.

.. list-table::
   :header-rows: 1

   * - partition
     - feed buffers
     - head buffers
     - clk pin, slow and fast (ps)
     - port registers from the top's mean, slow (ps)
     - port registers from the top's mean, fast (ps)
   * - ``u_bank0``
     - 3
     - 7
     - 262.4, 166.1
     - +14.0
     - -0.5
   * - ``u_bank1``
     - 2
     - 7
     - 251.6, 164.2
     - +3.2
     - -2.3
   * - ``u_bank2``
     - 4
     - 3
     - 242.4, 163.2
     - -6.0
     - -3.3
   * - ``u_bank3``
     - 5
     - 0
     - 239.1, 172.5
     - -9.3
     - +6.0
   * - ``u_header``
     - 3
     - 4
     - 254.0, 176.1
     - -7.3
     - +3.8

Nine root buffers put the top's flops at 486.8 ps (slow) and 309.0 ps
(fast). Each feed stage is slow (about 60 ps at 90 um), and the feed to
``u_bank3`` is 410 um long, which sets the root delay.

Repair after the tree added 3,051 hold buffers and met hold with the 15 ps
margin in the flow. The clock tree step took 6 min 26 s, of which the feeds
took about 3 min. Read again from ``4_cts.odb``::

    scan_out[43] (output)                1037.08 1044.53   -7.45 (VIOLATED)
    in_ready (output)                    1037.08 1038.14   -1.06 (VIOLATED)
    u_bank0/scan_in[0] (sbr_bank)        1288.95 1275.90   13.05 (MET)

The worst path in the flow's reading is elsewhere. In the flow's own mode,
``scan_en`` has an input delay on ``clk`` and reaches the ``SE`` pins of
the ``tck`` registers of ``u_tck``, where the crossing bound of
``set_max_delay 1000 -ignore_clock_latency`` applies. The input delay counts
from the reference register's clock, 487 ps, which that bound does not
remove::

    u_tck.mbist_fail[2]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)  955.25 1050.77  -95.52 (VIOLATED)

In ``func`` and ``mbist``, ``scan_en`` is held at 0, and in ``shift`` the bound
is not set, so no sign-off mode has this path. It is left as it stands, and
the flow's WNS below is given without it.

Global route
------------

Global routing needed 12 of its extra iterations and then ended without
overflow, using 9.9% of the resources (M4 most, at 14.4%) and 459,879 um of
wire. It took 3 min 43 s. Repair at global route added 17 buffers for slew
and 698 hold buffers, and left two setup misses in ``clk``, both from a top
flop into a scan input of ``u_bank0``::

    u_bank0/scan_in[1] (sbr_bank)        1286.14 1333.79  -47.66 (VIOLATED)
    u_bank0/scan_in[2] (sbr_bank)        1323.60 1331.61   -8.01 (VIOLATED)
    in_ready (output)                    1072.68 1072.08    0.60 (MET)

These paths had +13 to +29 ps before routing. With the routed abstracts
the wire to ``u_bank0``'s scan pins can no longer run over the bank on M3
or M4. The fast corner meets setup by 130 ps. Hold is met at both corners
(+32.7 ps slow, +15.0 ps fast). The step took 13 min 3 s, 6 min 29 s of it
in repair.

Port register skew
------------------

``make port-skew`` could not run, because it reads the top's
``6_final.odb``. ``scripts/port_skew.tcl`` was run directly on the
partitions' ``6_final.odb`` (extracted) and on the top's ``5_1_grt.odb``
(placement estimate), with the same 30 ps budget from the mean of each
boundary's registers. It reads late arrivals with the 5% derate, so its
clk pin arrivals lie about 25 ps above the figures of ``top_cts.tcl``.

.. list-table::
   :header-rows: 1

   * - boundary
     - top registers
     - slow: spread, worst from mean (ps)
     - fast: spread, worst from mean (ps)
   * - ``u_bank0``
     - 798
     - 58.7, 33.9 (fail)
     - 55.3, 35.8 (fail)
   * - ``u_bank1``
     - 798
     - 42.0, 21.1
     - 35.7, 23.3
   * - ``u_bank2``
     - 797
     - 58.0, 30.4 (fail)
     - 39.5, 23.8
   * - ``u_bank3``
     - 796
     - 64.5, 32.6 (fail)
     - 45.5, 23.8
   * - ``u_header``
     - 1,913
     - 78.5, 49.5 (fail)
     - 65.2, 39.3 (fail)

The top's own registers spread the most. On the ``u_bank0`` boundary they
run from 513.7 to 568.5 ps (mean 541.8 ps) and the bank's port registers
from 509.8 to 551.6 ps (mean 525.9 ps). On the header boundary the top's
registers reach 567.8 ps (``u_merge.g_bank[0].u_wait``, in the far west)
against the header's mean of 500.5 ps. The feeds were balanced to the mean
of all the top's flops, which lies 16 to 27 ps before the mean of the top
registers on these boundaries. Two changes are left to make. Balance each
feed to the mean of its own boundary's top registers, which the tables
suggest would bring ``u_bank0`` to about 27 ps and the header to about
39 ps (not run), and narrow the
top's tree at the boundary registers, which are 55 to 76 ps apart.

Detailed route
--------------

Detailed routing was started from ``5_1_grt.odb`` on 5 threads and stopped
after 27 min, because it could not reach fill and GDS in the time left. The
first pass took 16 min 45 s and 10.6 GB, and ended with 9,328 violations and
408,427 um of wire, nearly all on M2 to M4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Short                0      2    965     39    193      4    138
    eolKeepOut           0      0   2703      0    286      0    239
    Recheck              8      0   1520      0   1004      0    330

The second pass was at 40% with 5,477 violations when it was stopped. No
``5_2_route.odb`` was written, so no DRC count, fill, GDS or final report
(with the M8 and M9 resistance of ``layer_rc_top.tcl``) exists for the top.
The grid's via cut pitches (0.078 um from M6 to M7, 0.114 um from M8 to M9)
are set in ``pdn_top.tcl`` but are not checked until a GDS is written.

Results
-------

Setup WNS and TNS are at the slow corner in ``clk`` and leave out the
flow-only ``scan_en`` bound above (-95.5 ps after the tree, -141.1 ps at
global route). Hold is at the fast corner. Cells exclude taps and endcaps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold FF (ps)
     - overflow
     - cells
     - runtime
   * - placed and repaired
     - +4.9
     - 0
     - +11.7 (ideal clocks)
     -
     - 22,153
     - 12 min 9 s with the floorplan
   * - clock tree (``4_cts``)
     - -7.5
     - -8.5
     - +5.3
     -
     - 25,538
     - 6 min 26 s
   * - global route (``5_1_grt``)
     - -47.7
     - -55.7
     - +15.0
     - 0
     - 26,246
     - 13 min 3 s

The hold figure after the tree was read in a separate session from
``4_cts.odb``, which re-read the constraints, and is 10 ps below the flow's
own reading of +15.0 ps.

Not run
-------

Detailed routing was stopped in its second pass, so the top has no routed
database, DRC count or GDS. No sign-off run, flat timing or extracted
timing of the top was run. The
port skew figures rest on placement parasitics at the top. The typical
views are written but not read by the flow.
