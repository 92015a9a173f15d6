Release 1.0.1: one set of partition budgets
===========================================

Release 1.0 (runs/release_1_0.rst) is signed off, but its hand-off found 8
of 80 partition port group budgets over the partitions' own constraints,
all of them the bank's, with positive flat slack on each. Release 1.0.1
makes the budgets one table that both levels are held to
(``flow/sdc/port_budgets.tsv``) and adds the budget check to ``make
signoff``. The RTL and the testbench do not change. The causes and
decisions of the 8 groups are in the integration notes, section "Partition
budgets".

This record is of the first clean-clone ``make signoff`` of the change. Its
first part (2026-12-27) routed both partitions and was stopped at 23:31 UTC
while the header's final report ran. Its second part (2026-12-28, section
"Second part" below) went on in the same clone from the stage stamps.

What changed
------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - a036526
     - the budget table, read by both partitions' SDC files and by
       ``scripts/port_budgets.py``; bank request outputs 700 ps outside
       (was 665), bank scan outputs -30 ps minimum (was -15), test controls
       3,000 ps in shift (was 2,500); SI checks disabled in func and mbist
       behind two checks in the SDC (every scan flop's SE is 0, the scan
       inputs reach only SI pins); the budget check as a step of ``make
       signoff``
   * - 59c339e, 71b9a18
     - the top's flow times every partition pin against the table
       (``flow/sdc/top_budgets.tcl``) and gives the partitions' scan inputs
       the shift period; the top's func and mbist constraints leave the
       views' scan inputs untimed on the partitions' proof
   * - f81aff5
     - CI tests of the scan select checks and of the budget check
   * - 333d1d4
     - the top's sign-off run on 12 cores

Run
---

* Clone ``/var/cache/crestview-sbr/run101/repo`` of commit a036526, with
  ``build/`` linked to an empty folder beside it. ``make signoff
  SIGNOFF_ARGS=--record`` started at 17:55:37 UTC on 2026-12-27. The clone
  was brought to 71b9a18 by ``git pull`` at 20:00 UTC, before the top's
  stages began; the commits in between change no file that a partition
  stage reads, so the partitions' stage stamps stand.
* The machine of this run is slower than the one of release 1.0: the bank's
  detailed route took 1 h 16 min (34 to 38 min in earlier clean runs) and
  the header's 5 h 2 min (about 1 h 55 min before).

.. list-table::
   :header-rows: 1

   * - stage
     - ``sbr_bank``
     - ``sbr_header``
   * - synthesis to global route
     - 17:55 to 18:27 UTC
     - 17:55 to 18:27 UTC
   * - detailed route
     - 1 h 16 min, 0 violations
     - 5 h 2 min, 0 violations (16,743 after the 0th iteration, then
       2,080, 1,247, 38, 3 and 0)
   * - ECO stage
     - ended 19:52 UTC: 0 setup and 0 hold swaps (setup +16.5 ps at SS,
       hold +8.8 ps at FF in the ECO's own reading), 0 slew pins
     - not reached: its final report was running when the run was stopped
       (23:31 UTC)

Sign-off of the bank
--------------------

The bank's layout was signed off ahead of the run's own sign-off step, by
``signoff run signoff/sbr_bank.toml -j 4`` with an ``--out`` of its own,
without ``--record`` (21:52 to 22:30 UTC):

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       17 of 19 items passed
   SIGNOFF FAIL sbr_bank (not signed off): 27 passed; failed: record

``record`` compares with runs/signoff.csv, which still holds release 1.0's
figures, and the run's own ``--record`` writes them. Its two misses are the
ones this change makes on purpose: 5 exceptions where 4 were recorded (the
disabled SI checks), and 31,411 timed endpoints where 41,164 were (the SI
pins, no longer timed in func and mbist). Every other check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - setup, SS (func and mbist)
     - +15.1 ps
     - +18.2 ps
   * - hold (FF, shift)
     - +8.8 ps
     - +7.4 ps
   * - shift setup, SS
     -
     - +857.2 ps
   * - sign-off port skew
     - 23.3 ps
     - 20.8 ps
   * - IR drop
     - 0.46%
     - 0.46%
   * - placed cells
     - 34,685
     - 34,199

The bank's own new budgets, read in a scratch STA session of its ECO
database at each corner in func (the budget table's delays, the ECO's
extraction): ``req_ready`` keeps +92.6 ps of setup at SS with 700 ps outside,
and ``scan_out`` +22.5 ps of hold at FF with a -30 ps minimum.

The scan select checks of the partitions' SDC passed on the bank's and the
header's placed databases in func (5,953 and 11,264 scan flops with SE at
0, 8 scan inputs each reaching only SI pins); in func no path starts at a
scan input, and in shift the scan inputs are timed to the SI pins with
2,417 ps of setup slack at placement.

Second part
-----------

The clone was brought to 4b21b3e (records and documents only since
71b9a18) and ``make signoff SIGNOFF_ARGS=--record`` was started again at
00:08 UTC on 2026-12-28. Every partition stage stamp was unchanged. The
header's final report had been stopped with a partial log, which make took
for done, so its GDS merge failed at once; that log was set aside and the
run started again at 00:34 UTC.

* ``sbr_header`` final report and ECO stage: 0 setup and 0 hold swaps
  (setup +3.1 ps at SS, hold +5.4 ps at FF in the ECO's own reading), done
  by 00:58 UTC.
* Sign-off of both partitions in the run, with ``--record`` (the rows of
  runs/signoff.csv): SIGNOFF PASS at ``sbr_bank`` and ``sbr_header``, 27
  checks each (lock N/A: the clone has no lock beside it).
* ``--release`` of both, from the project's checkout with ``build/``
  linked to the run's build and each with its own ``--out``: SIGNOFF PASS,
  29 checks each, lock compared.
* Scan shift, scan capture and floorplan checks of both partitions: PASS.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - ``sbr_bank``
     - ``sbr_header``
   * - setup, func and mbist
     - +18.2 ps
     - +3.3 ps
   * - hold
     - +7.4 ps (shift)
     - +5.4 ps
   * - shift setup
     - +857.2 ps
     - +750.4 ps
   * - sign-off port skew
     - 20.8 ps
     - 26.1 ps
   * - IR drop
     - 0.46%
     - 0.41%
   * - placed cells
     - 34,199
     - 37,575
   * - exceptions, timed endpoints
     - 5, 31,411 (release 1.0: 4, 41,164)
     - 5, 59,738 (release 1.0: 4, 81,223)

The header's layout figures equal release 1.0's (cell area, slack, power,
wire length): its flow inputs changed only in constraints that its repair
does not act on. The exceptions and timed endpoints move as the change
meant: the SI checks are not timed in func and mbist.

The top
-------

The top was built from its floorplan on the partitions' ECO databases
(views written one corner a session), 00:58 to 04:34 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - repair after the tree: setup +0.4 ps, hold +15.0 ps in the flow's
       reading (budget constraints included)
   * - global route
     - repair: WNS +0.408 ps, 614 hold buffers; 4,443 hold and 248 clock
       buffers in all; feed trim on the global route took 26 min
   * - detailed route
     - 58 min, 0 violations
   * - ECO stage
     - feed trim on the extraction: 18 swaps (balance cost 36,094 to
       1,966 ps2); func: 5 setup and 1 hold swaps, setup +18.9 ps at SS,
       hold +1.7 ps at FF in the ECO's reading; shift: no swaps (+704.3 ps,
       +1.7 ps); slew: 0 pins over their limit

Sign-off of the top (``signoff run signoff/sbr_router.toml`` in the run,
with ``--record``) **fails on slack**, 42 of 45 items:

.. code-block:: text

   FAIL  slack        42 of 45 items passed
         fail hold/func/SS: -0.002034 ns (at least 0), scan_in[22] to scan_head_q[22]$_DFF_P_/D;
              3 of 5716 endpoints miss, by 0.002239 ns in all
         (the same in shift and mbist)

Its other figures: setup +18.9 ps (SS), hold +1.1 ps at FF and +6.4 ps at
TT, shift setup +704.3 ps, sign-off port skew 28.5 ps, clock slew 30.2 ps,
IR 1.96%, 265.4 mW, 28,354 placed cells; DRC, LVS and every other check
passed (27 checks). Its figures went to runs/signoff.csv with the
partitions' by the run's ``--record``, so that file holds this one build.

The three paths are block scan inputs into the top's head registers of
the bank chains. Their input delay is a fixed 0 ps minimum from the top's
mean register (451 ps at SS), and the head register is clocked 73 ps after
that mean, so the hold is worst at SS, where the tree's lateness is
largest. The ECO's hold rounds read only the fast corner (+1.7 ps there).
Commit 1797e9c makes them read both corners, to a 2 ps target. Run on this
build's routed top in a scratch session, the new rounds took SS hold from
-1.6 to +3.6 ps in the ECO's reading with 3 swaps, and setup stayed
+18.9 ps. That commit has not yet been through a sign-off run.

The top of this build, routed (``runs/sbr_router_1_0_1_build.png``, drawn
by ``flow/scripts/route_image.tcl`` from the ECO stage's final database):

.. image:: sbr_router_1_0_1_build.png

Flat timing in shift, a probe
-----------------------------

Flat timing of ``make signoff`` timed func and mbist only before 4213984. Timed by hand
in shift on this build's sign-off netlists and parasitics
(``FLAT_MODE=shift scripts/flat_timing.tcl``), the hop from the top's
``scan_head_q[16]`` into ``u_bank2/scan_in[0]`` misses hold by 11.5 ps at
FF; the other boundaries' worst shift hold at FF is +5.4 ps (``u_bank3``),
+8.5 ps (``u_header``), +26.7 and +31.9 ps; at SS every boundary holds by
71.5 ps or more. The top's sign-off reads the same hop through the bank's
view with +11.8 ps, and the bank alone meets it with +6.7 ps at 0 ps
outside. The data reaches the pin at the same time in both readings
(325.0 ps); the difference is in how late the bank captures it, counted
from its ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - reading
     - edge at the bank's ``clk`` pin (FF)
     - ``clk`` pin to the capture flop's clock
   * - the bank alone (its SDC drives ``clk`` from a BUFx4)
     - 26 ps
     - 173.9 ps
   * - flat (the top's last feed buffer stands 77 um from the pin)
     - 117 ps
     - 187.6 ps
   * - the bank's fast view, as the top reads it
     - 117 ps
     - about 164 ps (from its 108.6 ps hold time at the pin, the
       internal data path of 61.0 ps and the flop's 5.3 ps hold time)

So about 14 ps of the 23.3 ps come from the slow edge that the feed gives
at the pin against the bank's own 26 ps, and about 10 ps from the view.
The view's hold and setup times at its inputs are scalars
(``sbr_bank_fast.lib``, ``scan_in[0]``: hold 101.3 ps rising, 108.6 ps
falling), written with an ideal edge at ``clk`` (the views' SDC has no
driving cell, so that the clock-to-output arcs do not count a driver), so
the view cannot follow the edge that the top gives. The bank's ECO-stage
extraction and sign-off's give the same capture time (173.9 ps), so the
extraction is not the difference. Within the bank, the chain's first flop
is clocked 41 ps after the bank's mean, which leaves +6.7 ps of hold at
0 ps outside.

The top's flow did not see the hop as close either. It holds each
partition scan input to the budget's minimum counted from the top's own
mean register, which stands for the partition's mean because the feeds
align them. After the ECO's feed trim, ``u_bank2``'s registers are 5.5 ps
ahead of the top's at SS but 17.6 ps behind at FF (``top_cts: routed end``):
the feed is trimmed to both corners at once, and its long wires and SLVT
buffers scale between the corners unlike the top's tree.

Commit 4ced6d1 puts the last buffer of each feed at the partition's
``clk`` pin. In a scratch top of 4b21b3e built to its clock tree on this
build's partitions (``/var/cache/crestview-sbr/toptest``, not a release
run), the edge at the pins after the tree, on the placement estimate at
SS, was 20.8 to 23.8 ps where the buffer stood at the pin, against 96.6 to
158.2 ps in this build; the fifth feed of that scratch missed its pin by a
rounding fault, which the commit mends. The tree stage run again with the
commit's script put all five at 20.8 to 23.8 ps, with the flow's repair at
setup +0.4 ps and hold +15.0 ps as before, and the feed trim's worst
register per boundary at 13.1 to 23.1 ps (SS) and 15.1 to 24.6 ps (FF),
against 17.3 to 27.6 ps and 18.4 to 22.6 ps in this build. Flat hold after
routing is not yet read with it.

Commit 4213984 adds shift to ``make flat-timing``, so this miss
now fails ``make signoff``.

Project checks and the run's verdict
-----------------------------------

The clone was brought to 4213984 at 04:50 UTC, while the top was being
signed off, so that ``make flat-timing`` timed shift as well; that commit
changes only ``mk/flow.mk``. The project checks ran from 05:31 to 06:05
UTC.

.. code-block:: text

   signoff-verdict: sbr_bank PASS (signoff exit 0)
   signoff-verdict: sbr_header PASS (signoff exit 0)
   signoff-verdict: sbr_router FAIL (signoff exit 1)
   signoff-verdict: scan-shift-sbr_bank PASS      (and sbr_header, sbr_router)
   signoff-verdict: scan-capture-sbr_bank PASS    (and sbr_header, sbr_router)
   signoff-verdict: fourstate PASS
   signoff-verdict: flat-timing FAIL (exit 2, log build/signoff/results/flat-timing.log)
   signoff-verdict: port-budgets PASS
   signoff-verdict: port-skew FAIL (exit 2, log build/signoff/results/port-skew.log)
   signoff-verdict: ir-sum PASS
   signoff-verdict: vt-share PASS
   signoff-verdict: floorplan-sbr_bank PASS       (and sbr_header, sbr_router)
   signoff-verdict: NOT SIGNED OFF, 3 of 18 steps did not pass

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - budget check
     - ``PORT BUDGETS PASS, 76 group budgets within the budget table, 8
       groups with no timed path in a mode``. The table it wrote is
       runs/release_1_0_1_budgets.txt (written by
       ``scripts/port_budgets.py``; its commit line names the clone's
       commit, and its local change is runs/signoff.csv). The 8 untimed
       groups are the scan inputs and the test controls of both partitions
       in func and mbist
   * - budget check on a tighter table
     - the same tables held to a copy of the budget table whose bank
       request outputs allow 660 ps outside, against 665.1 ps used: ``PORT
       BUDGETS FAIL, 2 of 76 group budgets exceed the budget table``
       (func and mbist, late by 5.1 ps), exit 1
   * - flat timing
     - func and mbist pass at both corners: SS setup +17.5 ps, FF hold
       +1.1 ps, every boundary's worst +8.5 ps (``u_header`` at FF) or
       more. Shift passes at SS and fails at FF: ``u_bank2`` -11.5 ps
       (section "Flat timing in shift, a probe")
   * - port register skew (30 ps)
     - FF: 5 of 5 boundaries pass, 20.3 to 27.3 ps. SS: ``u_bank0``
       34.6 ps and ``u_header`` 31.5 ps fail, the banks 1 to 3 pass (25.6,
       18.9, 18.3 ps). The ECO's feed trim ended at these values: its
       aims at SS were -20.7 ps for ``u_bank0`` and -10.4 ps for the
       header, and the swaps it has reached -4.4 and +1.5 ps. The
       check's register lists: at ``u_bank0`` the top's eight tail
       registers ``scan_tail_q[0..7]`` share a leaf clocked 33 to 35 ps
       before the boundary's mean; at ``u_header`` the header's own
       ``u_payload.g_entry[2].value[94]`` is 31.5 ps after it and the top's
       ``u_dispatch.pay_data`` registers up to 31 ps before
   * - IR sum
     - VDD 2.306%, VSS 2.422% (3% allowed)
   * - SLVT share
     - block 6.2%, top 6.6% (35% allowed)

What did not run
----------------

* ``--release`` of the top, and ``make handoff``: the top is not signed
  off.
* A sign-off run of 1797e9c (hold at both corners in the ECO): it was run
  only in a scratch session on this build's routed top.
* A fix of the flat shift hold and of the port register skew at SS; both
  are open items in the README.
* A rebuild from an empty build inside one session: this machine needs
  about 12 h for ``make signoff`` from empty, so the run went on over two
  sessions from its stage stamps.

Third part (2026-12-28, from 08:21 UTC)
---------------------------------------

Three fixes of the misses above, then the same clone brought to them.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - judged
   * - 7386872
     - ``flow/scripts/top_margin.tcl``: the top's tree repair and its func
       and shift ECO swaps time the partitions' timing checks with an early
       derate of 1.15 (with the late 1.10 on their arcs, as before). Cause:
       ``write_timing_model`` takes the capture clock of an input's hold
       time with the early derate. The bank's fast view holds
       ``scan_in[0]`` for 101.3 ps; the bank alone needs 120.0 ps there
       without uncertainty (capture flop 173.3 ps after ``clk``, late
       derate; 5.3 ps library hold; 58.6 ps of data path), and
       173.3 * 0.95 / 1.05 + 5.3 - 58.6 = 103.5 ps
     - scratch sessions: on the bank, ``-early -cell_check`` moved hold
       slack alone and ``-late`` setup alone; on a tree-stage top of
       4b21b3e's partitions, the margin took ``u_bank2/scan_in[0]`` from
       +29.3 to +13.0 ps of hold at FF (shift, placement estimate); the
       tree repair there inserted the same 111 hold buffers as without it
   * - 7386872
     - ``flow/scripts/feed_lift.tcl``, before the routed feed trim: clock
       buffers whose loads are all top registers more than 20 ps before
       their boundary's top mean are made one flavor slower while the
       balance cost falls, up to two flavors a buffer
     - a scratch session on the routed top of 4b21b3e: 5 candidates, 3
       swaps. ``clkbuf_leaf_211_clk`` (the leaf of ``scan_tail_q[0..7]``,
       behind a single SLVT wire repeater) from LVT to RVT took
       ``u_bank0`` at SS from 34.6 to 24.2 ps in the trim's reading;
       ``u_header`` stayed at 31.3 ps (its worst register is the
       header's own, and its feed lay 12 ps later than its best at both
       corners)
   * - 6ed9d0f
     - ``flow/scripts/top_cts.tcl``: root delays go in while the latest
       partition is late against its best lateness, and one that leaves
       it earlier than it was late is taken out. Before, the loop stopped
       once the latest partition was within half of the last buffer's
       step, and the first root delay moves the tree by 41.7 ps at SS
       (20.0 at FF), the later ones by about 23 (12)
     - the run below, stopped at its tree stage: with one root delay,
       ``u_header`` lay 23.2 ps late at SS against its best lateness
       (worst register 41.1 ps from the mean on the placement estimate),
       which the later trims cannot mend, since swaps can only make a feed
       slower. The removal was checked in a scratch session on a
       tree-stage top: the loads return to the previous net

The clone was brought to 7386872 and ``make signoff SIGNOFF_ARGS=--record``
started at 08:21 UTC. The partitions' ECO stages ran again (1797e9c and
7386872 change scripts in their stamps): 0 setup and 0 hold swaps in
each, bank setup +16.5 ps at SS, hold +8.8 ps at FF and +31.8 ps at SS;
header +3.1, +5.4 and +21.1 ps, so their layouts are those of the second
part. The run was stopped at 09:21 UTC while the top's global route ran,
on the tree stage's figures above, and started again on 6ed9d0f at
09:37 UTC.

The run of 6ed9d0f (from 09:37 UTC): the partitions' stage stamps stood,
and both passed their sign-off in the run again (``SIGNOFF PASS``, 27
checks each, with ``--record``), as did their scan shift, scan capture and
floorplan checks. The top was built from its floorplan:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - two root delays (the second moved the top's registers 24.8 ps at
       SS); every boundary's worst register 15.3 to 26.1 ps from its mean
       at SS and 16.6 to 19.1 ps at FF (placement estimate); 236 hold
       buffers in the repair (111 in the tree-stage trial without the
       hold margin)
   * - global route
     - 550 hold buffers; the flow's setup reading -3.1 ps after the feed
       trim; every boundary's worst 16.8 to 25.6 ps at SS and 20.6 to
       28.9 ps at FF (global route parasitics)
   * - detailed route
     - 1 h 6 min
   * - ECO stage
     - lift: 3 swaps; feed trim: 22 swaps, balance cost 25,944 to
       548 ps2, every boundary's worst 16.4 to 28.1 ps at SS and 19.0 to
       27.2 ps at FF on the extraction (``u_bank1`` 28.1 ps at SS the
       most); func: 3 hold swaps, setup +32.7 ps at SS, hold +1.8 ps at FF
       and +4.3 ps at SS in the ECO's reading with the partition margins;
       shift: no swap found for -7.9 ps of hold at FF in that reading (the
       margins add about 16 ps at a bank scan input; sign-off reads
       without them); slew: 0 pins over their limit

The top's sign-off in the run (``signoff run signoff/sbr_router.toml
--record``, from about 14:08 UTC) had passed every check up to ``lvs``
when this part was written, among them ``slack`` (45 of 45 items):
setup +32.1 ps at SS (func), hold +1.3 ps at FF (func and shift) and
+5.6 ps at SS, shift setup +672.3 ps.

Its verdict and the project checks that had ended when this part was
written (15:34 UTC):

.. code-block:: text

   signoff-run-sbr_router: sbr_router PASS (signoff exit 0)
   SIGNOFF PASS sbr_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

* ``drc`` 3 of 3 (4,062 s into the run), ``levels`` and ``goals`` pass;
  the top's rows of runs/signoff.csv are from this run (283f466).
* The top's floorplan check, scan shift and scan capture, and the
  four-state check: PASS.
* Flat timing: func and mbist PASS at both corners (SS setup +26.0 ps,
  FF hold +1.3 ps; every boundary +26.5 ps of hold or more at FF); shift
  PASS at SS, **FAIL at FF**: ``u_bank2`` -2.3 ps (was -11.5 ps in the
  build of 4b21b3e), the other boundaries +25.3 ps (``u_bank3``) and up.
  The feed buffer at the pin and the hold margin took 9.2 ps of the miss;
  the ECO's shift round read the hop at -7.9 ps with the margin and found
  no threshold swap that mends it.
* Later steps: ``PORT BUDGETS PASS, 76 group budgets within the budget
  table, 8 groups with no timed path in a mode``; port register skew PASS
  (SS: ``u_bank0`` 27.8, ``u_bank1`` 28.2, ``u_bank2`` 16.4, ``u_bank3``
  16.8, ``u_header`` 25.9 ps; FF passes); IR sum PASS; SLVT share PASS
  (block 6.2%). The run ended ``signoff-verdict: NOT SIGNED OFF, 1 of 18
  steps did not pass`` (flat timing) at 15:43 UTC.
* Not run: ``--release`` at any level and ``make handoff`` on these
  layouts.
