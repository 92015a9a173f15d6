Bank partition from clock tree to GDS
=====================================

These runs took ``sbr_bank`` from its placed database through clock tree
synthesis, global and detailed routing, fill and GDS with ORFS
(``NUM_CORES=4``, slow and fast corners, ``HOLD_SLACK_MARGIN`` 15 ps) in
``build/flow/sbr_bank``. Synthesis, floorplan and placement were run again
there from this revision with the committed settings, and gave the trial
placement's +9.6 ps of setup slack. Figures before routing are the flow's own,
with placement or global-route parasitics. The sign-off figures come from
``signoff run signoff/sbr_bank.toml`` on the final database.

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
     - +9.6
     - 0
     - -3.7 (ideal clock)
     -
     -
     - 51%
   * - 1
     - CTS, stopped in hold repair
     - -62.2
     -
     - -65.0
     -
     -
     -
   * - 2
     - global route, no database written
     - -23.7
     - -23.7
     - not reported
     - 0
     -
     - 56%
   * - 3
     - CTS, stopped in hold repair
     - -62.2
     -
     - -57.9
     -
     -
     -
   * - 4, CTS
     - 4_cts
     - +9.6
     - 0
     - +14.8
     -
     -
     - 55%
   * - 4, global route
     - 5_1_grt
     - +0.4
     - 0
     - +14.4 (fast)
     - 0 (22.7% of resources)
     -
     - 56%
   * - 4, sign-off
     - 6_final, GDS
     - +3.6
     - 0
     - +7.0 (shift, fast)
     - 0
     - 0 (router 0)
     - 55.8%

Run 1: macro clocks behind the leaf buffers
-------------------------------------------

``cts_macro_clocks.tcl`` takes the eight SRAM clock pins off ``clk`` before
the tree is built, and ``cts_repair.tcl`` gave each macro its own copy of the
leaf buffer of the nearest ungated flop. The macros were then clocked 20 to
30 ps after the mean flop arrival (289 ps slow, 175 ps fast), and the bitmap
macros 65 ps after the gated bitmap cache flops that write them. Hold repair
stopped at the stock buffer limit::

    [INFO RSZ-0046] Found 4540 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6440 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Every buffer type was tried on the macro clock: each stage driving the 25 fF
clock pin was 15 to 25 ps slower than a leaf stage. The macro buffer
(``BUFx12f``, the fastest of them) now takes its input two levels above the
nearest flop, which clocks the macros 4 to 16 ps ahead of the mean flop
arrival, and hold repair may add buffers up to 40% of the instances.

Run 2: a clock gate enable from a port
--------------------------------------

The tree builder clocks every ICG ahead of the flops by its own branch's
delay, so ``u_rsp.u_send_gate`` saw its clock at 160 ps against a mean of
290 ps. Its enable comes from ``rsp_ready``, whose input delay counts from the
mean arrival, and setup repair could not recover the difference::

    Startpoint: rsp_ready (input port clocked by clk)
    Endpoint: u_rsp.u_send_gate.u_icg (rising clock gating-check end-point clocked by clk)
    -24.45   slack (VIOLATED)

``cts_repair.tcl`` now puts BUFx2 cells ahead of the clock pin of every gate
whose enable misses setup after setup repair. Two were needed here (-24.5 ps,
then -5.1 ps), which moves that gate and its 179 flops about 40 ps later. The
global-route report hook of this run also stopped the step before it wrote
``5_1_grt.odb`` (``STA-2204`` on ``current_design``), and was fixed.

Run 3 stopped with ``EST-0104`` (inconsistent parasitics) because the gate
delay ran before setup repair and left the parasitics stale after
``global_connect``. The delay now follows setup repair and is followed by a
fresh estimate.

Run 4
-----

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 4
   * - hold buffers after the tree
     - 6,440 (limit reached)
     - 7,490
   * - hold buffers at global route
     -
     - 195 more
   * - setup WNS after the tree
     - -62.2 ps, not repaired
     - +9.6 ps
   * - macro clock against mean flop arrival (slow)
     - +21 to +30 ps
     - -16 to -4 ps

Detailed routing took 52 minutes and ended with no violation (10,343
after its first pass). The whole finish step, with fill, the final report and
the GDS, took 56 minutes. The other steps took 5 minutes (synthesis to
placement), 2 minutes (clock tree and repair) and 6 minutes (global route and
repair, 3 of them in pin access).

Sign-off
--------

The sign-off run on ``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v``
took 17 minutes with four cores and ended ``SIGNOFF FAIL``. Its ``record``
check also failed, because ``runs/signoff.csv`` held no row for the bank, so
it was run again with ``--record`` (19 minutes), which wrote the row and gave
the same figures and the same two failures. Timing, clocks,
routing, DRC, LVS, IR drop, equivalence and the gate-level simulations all
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - worst setup slack (func and mbist, SS)
     - +3.6 ps
     - 0
   * - worst hold slack (shift, FF)
     - +7.0 ps
     - 0
   * - port register skew (func, SS)
     - 47.1 ps (``u_rsp.rsp_data[10]``)
     - 50 ps
   * - clock slew (TT)
     - 34 ps
     - 60 ps
   * - static IR drop, VSS
     - 0.46%
     - 0.5%
   * - DRC markers beyond the stock ones
     - 0 (13,434 stock)
     - 0
   * - placed cells, cell area
     - 38,314, 5,218 um2
     -
   * - power at the workload
     - 51.9 mW
     -

These items failed, and each stands in ``signoff/pending``:

* ``electrical:port_buffers``: ``scan_out[0]`` to ``scan_out[3]`` share the
  net of their chain's last flop with logic, so they have no buffer of their
  own. ``cts_repair.tcl`` now buffers every port that meets logic directly
  (tried on ``4_cts.odb``, where it buffered six outputs), but this database
  was built before that change.
* ``mutants``: 24 of 30 caught (80%, 85% needed). This is a matter for the
  testbench, not for the layout.

The port register skew leaves only 3 ps. The send register behind
``u_rsp.u_send_gate`` is the latest port register, because its gate clock was
delayed by two buffers to meet the enable's setup. Setup at sign-off came out
3 ps better than at global route.

Not run on this database: the new port buffers and the 10 ps setup margin
that the partitions' ``config.mk`` now sets. Both take effect on the next
build from the clock tree on.

Clock insertion delay
---------------------

The insertion delay is the mean clock arrival at the flops, measured by
sign-off from ``clk`` on the extracted layout. The top's tree must deliver
``clk`` to each bank's clock pin earlier than to its own flops by this much.

.. list-table::
   :header-rows: 1

   * - corner
     - mean flop arrival
     - macro clock pins (flow estimate)
   * - SS
     - 272 ps
     - 275 to 285 ps
   * - TT
     - 205 ps
     -
   * - FF
     - 168 ps
     - 167 to 176 ps
