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
* The top: detailed route 58 min, 0 violations.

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

What did not run
----------------

* The header's ECO stage and sign-off, the top's layout and sign-off, and every project
  check of ``make signoff``, the budget check included: the run was stopped
  first. The clone keeps its stage stamps, so ``make signoff
  SIGNOFF_ARGS=--record`` in it goes on from the stages that are done.
* The causes of the 8 groups in the integration notes come from the
  records of release 1.0 and from the constraints; the flat paths of their
  worst pins are still to be read on the top of this change.
* No ``--release`` run and no ``make handoff``.
