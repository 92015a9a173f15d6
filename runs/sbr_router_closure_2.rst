Top closure run 2
=================

The top (``sbr_router``) was built again on the views of the rebuilt header
(runs/sbr_header_rebuild.rst, "In use") and of the bank, in
``build/flow/sbr_router`` at 8 threads. Synthesis, floorplan and placement
ran with ``make signoff-layout-sbr_router`` on commit 23df400. That run was
stopped in its clock tree step, which took about 6 minutes for each feed
balancing step instead of a few seconds: a ``-from [get_clocks clk]`` on the
flow-mode scan data multicycles made every clock arrival query about 100
times slower (1.3 s against 111 s for the latencies of all register clock
pins, measured on the last build's database). Commit 2e9d70f removed it. The
flow-mode constraints that synthesis, floorplan and placement read are the
same in both commits, since the SI pins that the changed lines name do not
exist before scan replacement (the flattened placement SDC of both differs
only in those lines), so the placement was kept. The clock tree, routing
and final steps ran again from it with ORFS's ``do-cts``, ``do-route`` and
``do-finish`` targets (the SDC file's date was set back so that ORFS would
not synthesize again), then ``make eco-sbr_router``. The stage stamps were
set to the committed inputs' hashes afterwards.

Changes since "Top closure run"
-------------------------------

* The rebuilt header is the one in use; its sign-off passes.
* The flow's own reading of the top's constraints times ``clk`` and ``tck``
  as related clocks, as the shift mode does, so hold repair sees the shift
  mode's crossings (the last build showed -78.7 ps in shift at SS on
  ``scan_in[42]``, which the flow had not timed for hold). Its multicycles
  stay off the ``tck`` registers and off the ``clk`` registers behind a
  lockup latch.
* In func and mbist the scan input of the ``tck``-led chain is bounded to
  the shift period (the SI pins it reaches are deselected there; shift times
  the path in full).
* Each of the top's own chains takes its scan input through a ``BUFx2`` at
  the port (``scan_in[42]`` had met an SI pin directly).
* Each partition chain's head register is placed beside its partition's
  ``scan_in`` pin, among the boundary's port registers, and no longer in the
  strip under the header where two of them had a leaf of their own.
* The flow repairs hold at the data inputs with 25 ps more margin, for the
  feed trims that run after its hold repair.
* A fourth route ECO step swaps the driver of any pin over its transition
  limit to a faster flavor of the same cell (``eco/sbr_router/4_slew_swaps.tcl``).
  The first sign-off run of this layout found one pin over the limit,
  ``scan_out[41]`` at 324.2 ps (320 allowed) at SS: its driver, a
  ``BUFx16f`` 173 um from the port, went from RVT to SLVT in two rounds,
  which gave 318.1 ps on the sign-off parasitics.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - result
   * - placement
     - 11 min
     - 4,299 scan flops, 80 plain head and tail registers, 48 chains; head
       registers 161 to 431 um from their scan inputs (beside the partition
       pins), tail registers 5 to 342 um from their scan outputs; eight scan
       input buffers
   * - clock tree and feeds
     - 10 min
     - feeds within -12.3 to +22.4 ps of their boundaries at SS and -12.9 to
       +4.2 ps at FF (placement parasitics); ``tck`` registers 3.2 ps from the
       ``clk`` registers; 3,123 hold buffers; worst setup +2.7 ps and hold
       +15.0 ps in the flow's mode
   * - global route, repair and trim
     - 30 min
     - no overflow; 1,140 more hold buffers; 34 threshold swaps on the feeds
       (balance cost 8,414 to 2,224 ps2)
   * - detailed route
     - 21 min
     - 538 violations after the second pass, 0 after the fifth
   * - ECO 1, feeds on the extracted route
     - 17 min
     - 10 swaps (cost 2,063 to 482 ps2); boundaries -2.3 to +5.0 ps at SS,
       -14.2 to +1.5 ps at FF; ``tck`` registers 14.2 ps after the ``clk``
       registers at SS and 41.6 ps ahead of them at FF
   * - ECO 2, func threshold swaps
     - 5 min
     - setup -55.2 to +5.1 ps at SS in 23 swaps; hold +7.7 ps at FF
   * - ECO 3, shift threshold swaps
     - 5 min
     - nothing to swap: setup +693.5 ps at SS, hold +7.7 ps at FF
   * - ECO 4, slew swaps
     - 6 min
     - ``scan_out[41]``'s driver RVT to SLVT, no pin left over its limit,
       hold +7.7 ps at FF

The ECO steps' figures are their own readings on their own extraction,
with both corners in one session; sign-off's are below. ECO 4 was run by
hand on ECO 3's database, with the same variables that ``make eco-sbr_router``
gives it, and the eco variant's report and GDS were then made again as
that target does.

Sign-off
--------

The four ``sbr_router`` rows were taken out of ``signoff/pending`` before
the runs. ``make signoff-run-sbr_router SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
ran twice. The first run, on the layout after ECO 3, found one failing
check and was stopped in its DRC step once ECO 4 was ready::

    FAIL  electrical   16 of 19 items passed, 313 s
            fail slew/func/SS: 1 pins over; worst scan_out[41] 0.3242 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 315 s
    PASS  clocks       24 of 24 items passed, 498 s

The second, on the layout after ECO 4 (38 minutes at 8 threads)::

    PASS  electrical   19 of 19 items passed, 145 s
    PASS  slack        45 of 45 items passed, 147 s
    PASS  clocks       24 of 24 items passed, 333 s
    PASS  ir           2 of 2 items passed, 600 s
    PASS  lvs          7 of 7 items passed, 916 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS sbr_router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - "Top closure run"
     - this run
   * - setup, SS (ps)
     - -37.1 (``scan_in[42]`` into ``u_tck.armed``)
     - +4.0 (``in_data[59]`` into ``u_ingress.u_skid``)
   * - hold, every mode and corner (ps)
     - -78.7 (shift, SS, ``scan_in[42]``); -10.2 at FF on 56 inputs
     - +5.3 (FF, ``u_ingress.u_skid`` into ``u_dispatch``)
   * - port buffers
     - ``scan_in[42]`` without one
     - pass
   * - port register skew, sign-off (50 ps)
     - 81.5 ps, 2 of 807 registers over
     - pass
   * - worst pin slew, SS
     - under 320 ps
     - under 320 ps after ECO 4 (324.2 ps before)
   * - static IR drop at the bumps, VDD / VSS
     - 1.34% / 1.46%
     - 1.86% / 1.94%
   * - placed cells (fill, taps and partitions aside)
     - 26,922
     - 27,676
   * - power (mW)
     - 222.1
     - 265.4
   * - wire length (um)
     - 403,246
     - 412,790

Equivalence, RTL, crossings (12 of 12), gate simulation (20 of 20),
mutants, coverage, routing, DRC, LVS, the grid, goals and levels pass as
well. The static drop rose with the power figure, at the same point over
``u_header``; power rose with the 4,263 hold buffers (3,123 at the tree and
1,140 at global route, against 3,595 in the last build) that the flow now
inserts for the shift mode's crossings and the 25 ps input margin. The
power figure is sign-off's own estimate.

Project checks
--------------

Run with ``make signoff-step-NAME`` on these layouts and the sign-off
folders of all three levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top
     - pass: 48 chains, 4,379 top and 35,076 partition flops
   * - scan capture, top
     - pass
   * - scan shift and capture, header
     - pass (runs/sbr_header_rebuild.rst, "In use")
   * - four-state check
     - pass
   * - flat timing
     - pass in func and mbist at both corners, 0 of 4 runs failed: the
       boundaries' worst setup at SS is +8.5 ps (``u_header``) and worst hold
       at FF +12.9 ps (``u_bank0``, ``u_bank1``). The whole flat design reads
       setup +8.5 ps at SS and hold -1.3 ps at FF. That hold path is
       ``scan_in[23]`` through its input buffer into the head register
       ``scan_head_q[23]``, a top port path that the boundary checks do not
       cover: in the flat run the port's input delay counts from the mean
       clock arrival of all registers of both levels (323.2 ps at FF), not
       the top's own (about 348 ps), and the register is clocked at
       368.5 ps. Traced with a copy of ``scripts/flat_timing.tcl`` that adds
       one ``report_checks -path_delay min``
   * - IR sum
     - pass: VDD 1.86% + 0.43% (bank) = 2.29%, VSS 1.94% + 0.48% (header) = 2.43%
   * - port register skew (own, 30 ps)
     - fail: 5 of 5 boundaries at both corners, worst 51.4 to 63.4 ps at SS
       and 49.1 to 62.4 ps at FF. The late registers are the top's
       ``u_dispatch`` request registers (about +60 ps) and ``u_merge`` return
       and wait registers (-50 to +55 ps); the partitions' own port
       registers lie within about 32 ps. Last build: 4 of 5 at SS, worst
       84.1 ps

The own port skew check ran on the layout after ECO 3; ECO 4 changed one
data-path driver and no clock cell. The scan shift, scan capture and port
skew runs were repeated on the final layout with the same results.

Not checked
-----------

* No ``make signoff`` from a clean checkout was run, and the layout was not
  rebuilt at the pinned threads from synthesis after the constraint fix.
* ``make handoff`` ran on these layouts afterwards (15 min, manifest of
  44 files, MBIST on the final netlists 3 of 3 runs passed). Its port
  budget step reports 24 of 80 group budgets over the partitions' own
  constraints (doc/integration.rst, "Partition budgets"), with every flat
  slack of those groups positive; the partitions were not rebuilt to
  those budgets.
* The head register of chain 23 is clocked about 45 ps after the flat mean
  at FF; whether the head registers' clocking should move closer to the
  mean was not looked at.
* The own port skew check fails; no fix of the top's register tree was tried
  in this run.
