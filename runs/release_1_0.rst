Release 1.0: clean run of faf5a93
=================================

The fifth ``make signoff`` from a clean clone that was to make release 1.0
(the earlier ones: runs/clean_run_60986ed.rst, runs/clean_run_edfd8f2.rst,
runs/clean_run_f613c15.rst, runs/clean_run_dcbcf06.rst). It carries the
fixes of the clean run of dcbcf06's two misses: the top's global route
repair (commit f680c9e, runs/clean_run_dcbcf06.rst) and the feed trim's
reading of the clock (commit faf5a93, runs/boundary_feeds.rst).

Verdict: ``signoff-verdict: SIGNOFF PASS at every level, and every project
check passed``, 17 of 17 steps. The ``--release`` runs that followed
passed at every level (below). This is release 1.0.

Run
---

* Clone: ``/var/cache/crestview-sbr/release3``, brought to commit faf5a93
  by ``git pull``. ``build/`` is a link to a folder beside it. Threads as
  pinned in the makefiles.
* ``make signoff SIGNOFF_ARGS=--record`` started at 04:29:55 UTC and gave
  its verdict at 09:15:42 UTC.
* The partitions: the stage stamps kept both layouts up to routing. Their
  ECO stages ran again, because ``flow/scripts/clock_feeds.tcl``, which
  their ECO scripts source, had changed; their sign-off figures equal those
  of the clean runs of f613c15 and dcbcf06 to the last digit
  (runs/signoff.csv took no change in their rows).
* The top was built again from its floorplan (its synthesis was kept).

.. list-table::
   :header-rows: 1

   * - stage of ``sbr_router``
     - time
   * - partitions' ECO stages, views, floorplan and placement
     - 04:30 to 04:46 UTC
   * - clock tree and repair
     - 10 min 44 s
   * - global route, repair, the slew and wire repair of f680c9e, feed trim
     - 27 min 53 s
   * - detailed route
     - 38 min 35 s (0 violations)
   * - final report
     - 5 min 46 s
   * - ECO stage: feed trim, func swaps, shift swaps, slew swaps, report
       and GDS
     - 06:13 to 07:08 UTC (the feed trim 45 min)
   * - ``signoff run``, 4 threads
     - 07:09 to 08:53 UTC; DRC ended last, at 6,141 s
   * - project checks
     - 08:53 to 09:15:42 UTC

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``sbr_bank``
     - SIGNOFF PASS, 27 checks
     - setup +15.1 ps, hold +8.8 ps
   * - ``sbr_header``
     - SIGNOFF PASS, 27 checks
     - setup +3.3 ps, hold +5.4 ps
   * - ``sbr_router``
     - SIGNOFF PASS, 28 checks
     - setup +0.5 ps at SS (func and mbist,
       ``u_merge.g_bank[2].u_wait.count[1]`` to
       ``u_merge.g_bank[1].u_wait.count[0]``); output setup +1.2 ps
       (``u_dispatch.pay_data[189]`` to ``scan_out[40]``); hold +9.6 ps
       (FF); shift setup +728.3 ps; worst signal slew 296.1 ps (320
       allowed; 324.2 ps in the clean run of dcbcf06); sign-off port skew
       23.7 ps; clock slew 27.6 ps; clock skew 55.9 ps; IR 1.96% (VSS),
       1.87% (VDD); 265.6 mW; DRC 0; 27,073 placed cells.

The ``signoff`` lines, from the run's log:

.. code-block:: text

   SIGNOFF PASS sbr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbr_header: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbr_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone, which has no lock folder beside
it; ``signoff lock`` passes in the working copy.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift and scan capture, every level
     - PASS
   * - floorplan check, every level
     - PASS
   * - four-state check
     - PASS
   * - flat timing
     - PASS in func and mbist at SS and FF. SS: worst setup +0.5 ps (the
       top's own path above); by boundary ``u_bank0`` +105.5, ``u_bank1``
       +1.6, ``u_bank2`` +153.8, ``u_bank3`` +34.0, ``u_header`` +46.6 ps;
       worst hold +19.9 ps. FF: worst hold +5.0 ps; by boundary 11.4 ps
       (``u_bank2``) or more; worst setup +156.9 ps.
   * - port register skew (30 ps)
     - PASS on 10 of 10 boundary corners. SS: ``u_bank0`` to ``u_bank3``
       25.8, 22.5, 22.7, 23.6 ps, ``u_header`` 26.1 ps (33.1 ps in the
       clean run of dcbcf06). FF: 23.8, 26.0, 25.2, 27.9, 20.3 ps.
   * - IR sum
     - PASS: VDD 1.873% + 0.434% = 2.308%, VSS 1.959% + 0.465% = 2.424%
       (3% allowed)
   * - SLVT share
     - PASS: bank 6.6%, header 4.7%, top 7.1%, block 6.3% (35% allowed)

The feeds
---------

The routed feed trim of the ECO stage (``eco_1.log``), with the late
reading of faf5a93, predicted every boundary's worst distance from the
mean; the port skew check then read the same figures on the final
database:

.. list-table::
   :header-rows: 1

   * - boundary
     - SS: trim, check (ps)
     - FF: trim, check (ps)
   * - ``u_bank0``
     - 25.8, 25.8
     - 23.8, 23.8
   * - ``u_bank1``
     - 22.5, 22.5
     - 26.0, 26.0
   * - ``u_bank2``
     - 22.7, 22.7
     - 25.2, 25.2
   * - ``u_bank3``
     - 23.6, 23.6
     - 27.9, 27.9
   * - ``u_header``
     - 26.1, 26.1
     - 20.3, 20.3

The trim made 15 swaps (balance cost 21,792 ps2 before, 341 ps2 after).
At its start the routed feeds read up to 50.9 ps (``u_bank0`` at SS): the
global route's trim had balanced on the global route's parasitics, and the
extraction read the boundaries' top registers 36 ps earlier at SS (mean
late arrival 531.9 ps at the end of the global route's trim, 495.3 ps at
the start of the routed trim, ``u_bank0``'s boundary). The root delay
swaps took that back first (528.9 ps), then the feed swaps.

The slew repair
---------------

The global route hook of f680c9e inserted 49 buffers on 48 nets after the
flow's setup repair (``repair_design -max_wire_length 150``), and the ECO's
slew step found 0 pins over their limit. Sign-off's worst signal slew is
296.1 ps at SS (``_35635_/A1``), where the clean run of dcbcf06 had
324.2 ps on ``u_bank1/scan_in[2]``.

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out
build/signoff_release.../NAME`` on this run's layouts, in a second clone
whose ``build/flow`` and ``build/signoff`` link to this run's build:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - time (UTC)
     - verdict
   * - ``sbr_router``
     - 40b98fe (the commit that records this run's top rows), 6 threads
     - 08:53 to 10:04
     - ``SIGNOFF PASS sbr_router: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults``; ``record`` 20 of 20
   * - ``sbr_bank``
     - 40b98fe, 4 threads
     - 08:54 to 09:19
     - ``SIGNOFF PASS sbr_bank: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
   * - ``sbr_header``
     - 40b98fe, 4 threads
     - 09:19 to 09:49
     - ``SIGNOFF PASS sbr_header: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``

The partitions had also been run with ``--release`` at f3fe9d7, before the
top's rows were recorded (their rows were already the same): SIGNOFF PASS,
28 checks each.

Release 1.0 is the layouts of this run (built at faf5a93) with
runs/signoff.csv at 40b98fe.

Hand-off
--------

``make handoff`` on this run's build (09:15 to 09:46 UTC):
``HANDOFF MANIFEST PASS``, 44 files, every level's layout built at faf5a93.
The memory test on the final netlists passed 3 of 3 runs (2,659 march
cycles, the exact fault flags of the planted faults). ``make port-budgets``
reported ``PORT BUDGETS FAIL, 8 of 80 group budgets exceed the partitions'
constraints``, all of them bank groups with positive flat slack; the table
is in doc/integration.rst. The hand-off files are in the build, not in the
repository.

What did not run or is open
---------------------------

* ``lock`` reads N/A in the clones, which have no lock folder beside them;
  ``signoff lock`` in the working copy passes, and the repository's limits
  equal the locked ones in content.
* The port budget tables exceed the partitions' constraints on 8 of 80
  groups (above). The partitions' constraints were not renewed.
* The top's setup margin is thin (below).

Weak points of this layout
--------------------------

* Setup at the top has 0.5 ps left at SS, on the wait counters of
  ``u_merge``, and 1.2 ps on the func-mode path from
  ``u_dispatch.pay_data[189]``, the last register of scan chain 40, to
  ``scan_out[40]`` across the die (eleven wire repeaters). The func ECO
  read -62.0 ps before its threshold swaps and +0.5 ps after them, with the
  partitions' arcs at a late derate of 1.10.
* The global route's parasitics read the top's register tree 36 ps slower
  at SS than the extraction (above), so the routed trim has to undo most of
  the global route's balance with the root delays. The root delays had the
  room in this run.
* The feed trim of the ECO stage took 45 minutes.
