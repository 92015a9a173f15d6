Header partition from clock tree to GDS
=======================================

These runs took ``sbr_header`` from its placed database through clock tree
synthesis, global and detailed routing, fill and GDS with ORFS
(``NUM_CORES=4``, slow and fast corners, ``HOLD_SLACK_MARGIN`` 15 ps) in
``build/flow/sbr_header``. Synthesis, floorplan and placement were run again
there from this revision with the committed settings, and gave the trial
placement's -17.1 ps (TNS -328 ps). Figures before routing are the flow's
own, with placement or global-route parasitics. The sign-off figures come from
``signoff run signoff/sbr_header.toml`` on the final database.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - utilization
   * - placement
     - 3_place
     - -17.1
     - -328
     - -1.2 (ideal clock)
     -
     -
     - 55%
   * - 1
     - CTS, stopped in hold repair
     - -61.8
     -
     - -50.2
     -
     -
     -
   * - 2, CTS
     - 4_cts
     - +1.0
     - 0
     - -13.0
     -
     -
     - 64%
   * - 2, global route
     - 5_1_grt
     - -0.2
     - -0.4
     - +13.2 (fast)
     - 0 (28.0% of resources)
     -
     - 64%
   * - 2, sign-off
     - 6_final, GDS
     - -2.1
     - -2.1
     - +0.5 (func, fast)
     - 0
     - 0 (router 0)
     - 64.4%

Run 1: macro clocks behind the leaf buffers
-------------------------------------------

The three SRAM clock pins were taken off ``clk`` before the tree and each
macro got a copy of the leaf buffer of its nearest ungated flop. The macros
were clocked 10 to 20 ps after the mean flop arrival (330 ps slow, 202 ps
fast), on top of the 68 ps at the fast corner by which the gated payload and
bypass branches lead the register tree. Hold repair stopped at the stock
buffer limit::

    [INFO RSZ-0046] Found 9919 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7260 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Run 2 used the change made for the bank: the macro buffer (``BUFx12f``)
takes its input two levels above the nearest flop, which clocks the macros 22
to 33 ps ahead of the mean flop arrival at the slow corner, and hold repair
may add up to 40% of the instances. No clock gate enable missed setup here,
so no gate clock was delayed.

Run 2
-----

After the tree, 8,419 hold buffers left seven scan inputs up to 13 ps short
of the margin. Repair at global route added 1,956 more and met hold at both
corners with the margin. The utilization rose from 55% to 64%, mostly in
hold buffers, and global routing still used only 28% of the resources, M2
most at 42%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - hold buffers after the tree
     - 7,260 (limit reached)
     - 8,419
   * - hold buffers at global route
     -
     - 1,956 more
   * - setup WNS after the tree
     - -61.8 ps, not repaired
     - +1.0 ps
   * - macro clock against mean flop arrival (slow)
     - +10 to +20 ps
     - -33 to -22 ps

The worst setup paths at global route are MN egress outputs (``mn_data[34]``
at -0.23 ps). They start at a select flop of the register tree that is
clocked at 364 ps, 33 ps after the mean arrival from which the output delay
counts, and fan out through two placement buffers to 20 output gates.

Detailed routing took 67 minutes and ended with no violation (14,178 after
its first pass). The whole finish step took 71 minutes. The other steps took
5 minutes (synthesis to placement), 3 minutes (clock tree and repair) and 12
minutes (global route and repair, 4 of them in pin access).

Sign-off
--------

The sign-off run on ``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v``
took 24 minutes with four cores and ended ``SIGNOFF FAIL``, with ``record``
failed too because ``runs/signoff.csv`` held no row for the header. A second
run with ``--record`` and the rows of ``signoff/pending`` (28 minutes) wrote
the row, gave the same figures and ended ``SIGNOFF OPEN``. Routing, DRC,
LVS, equivalence, clocks, mutants and the final netlist's simulations passed.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - worst setup slack (func and mbist, SS)
     - -2.1 ps
     - 0
   * - worst hold slack (func, FF)
     - +0.5 ps
     - 0
   * - port register skew (func, SS)
     - 31.7 ps
     - 50 ps
   * - clock slew (TT)
     - 51 ps
     - 60 ps
   * - static IR drop, VDD
     - 3.16% (22.1 mV)
     - 0.5%
   * - DRC markers beyond the stock ones
     - 0 (16,740 stock)
     - 0
   * - placed cells, cell area
     - 54,073, 8,153 um2
     -
   * - power at the workload
     - 41.9 mW
     -

These items failed, and each stands in ``signoff/pending``:

* ``slack``: one endpoint misses setup by 2.1 ps at SS in func and mbist,
  from ``mn_ready`` to ``u_egress.u_mn_skid.count[1]``. The flow repaired to
  0 ps at global route, and the extraction read this path 2 ps worse. The
  partitions' ``config.mk`` now sets ``SETUP_SLACK_MARGIN`` to 10 ps.
* ``electrical:port_buffers``: ``scan_in[2]``, ``scan_out[2]`` and
  ``scan_out[6]`` meet logic with no buffer, as in the bank.
  ``cts_repair.tcl`` now buffers them (tried on ``4_cts.odb``, where it
  buffered 12 ports and left ``clk`` alone).
* ``ir``: VDD drops 3.16% against the partition's 0.5%. Every low point lies
  on one row, at y = 44.0 um from x = 108 to 141 um, just under the south
  halo of ``u_peer``. The core grid's M5 straps end at that halo, so this
  33 um of M1 and M2 rail is fed only from its ends. VSS and the bank's
  rails pass. The grid script must carry straps into that row, or the row
  must be cut like the halo rows.
* ``gatesim``: every run on the synthesized netlist fails from the random
  start seed 2 with an MN packet at cycle 1 (bearer 745). The same runs on
  the final netlist pass, so the cause lies in the synthesized netlist or
  its reset, not in the layout.

Hold at the fast corner came out at +0.5 ps, so the 15 ps margin of the flow
was almost all used by the extraction. The worst hold paths are scan shifts
between payload FIFO entries, whose gated branches lead the register tree by
up to 68 ps at the fast corner.

Not run on this database: the new port buffers and the 10 ps setup margin.
Both take effect on the next build from the clock tree on.

Clock insertion delay
---------------------

The insertion delay is the mean clock arrival at the flops, measured by
sign-off from ``clk`` on the extracted layout. The top's tree must deliver
``clk`` to the header's clock pin earlier than to its own flops by this much.

.. list-table::
   :header-rows: 1

   * - corner
     - mean flop arrival
     - macro clock pins (flow estimate)
   * - SS
     - 311 ps
     - 299 to 309 ps
   * - TT
     - 235 ps
     -
   * - FF
     - 193 ps
     - 183 to 193 ps
