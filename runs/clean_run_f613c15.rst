Clean run of f613c15 (release 1.0 candidate, not released)
===========================================================

Release 1.0 was not made from this run. This is the record of the third
``make signoff`` from a clean clone that was to make it. The earlier
attempts are in runs/clean_run_60986ed.rst and runs/clean_run_edfd8f2.rst;
the causes of this run's two misses and their fixes are in
runs/boundary_feeds.rst, and the next attempt in runs/clean_run_dcbcf06.rst.

In this run the machine's ``signoff`` gives SIGNOFF PASS at all three
levels, in the recorded run and in a ``--release`` run of each. Two of the
project's own checks fail: flat timing, on one path at SS, and port
register skew, on 3 of 10 boundary corners. So the run ends NOT SIGNED OFF,
2 of 17 steps. The release waits for these two checks.

Run
---

* Clone: ``/var/cache/crestview-sbr/release3``, the clone of
  runs/clean_run_edfd8f2.rst, brought to commit f613c15 by ``git pull``.
  ``build/`` is a link to an empty folder beside it. Threads as pinned in
  the makefiles: 6 for each partition, 8 for the top, 4 for each sign-off
  run.

* The stage stamps kept the partitions and the top's synthesis: no input of
  theirs changed after the clean run of edfd8f2.

  * The bank is the clean build of c58fbc5.
  * The header is the clean build of 86c0e6d; its build was copied into the
    clone in that run (runs/clean_run_edfd8f2.rst says how).
  * ``make signoff`` starts the top again from its floorplan in every run,
    since it reads the partitions' views. The top was therefore built from
    its floorplan at f613c15.

* ``make signoff SIGNOFF_ARGS=--record`` started at 17:37 UTC on f613c15 and
  ended at 20:57 UTC.

* Two earlier starts in the same clone were stopped; their layouts are not used.

  * The first, on fb525b3, failed in the top's clock tree stage (see
    runs/top_tail_and_slew.rst).
  * The second, on ec2a099, was stopped by hand while the top was being
    built, when the repeater ECO was taken out of the chain.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``sbr_router``
   * - views of both partitions, floorplan and placement
     - 17:37 to 17:48 UTC, about 11 min
   * - clock tree and repair
     - 9 min 34 s
   * - global route, repair and feed trim
     - 22 min 18 s
   * - detailed route
     - 26 min 11 s (0 violations)
   * - fill and final report
     - about 4 min
   * - ECO stage: feed trim (28 min), two threshold-swap steps and the slew
       swap step (3 min), report and GDS (4 min)
     - about 38 min, ending at 19:28 UTC
   * - sign-off run, 4 threads
     - about 75 min, to 20:40 UTC; DRC ended last, at 4,495 s
   * - project checks after sign-off
     - 20:40 to 20:57 UTC

The partitions' sign-off runs took 19 min (bank) and 22 min (header), and
ran while the top was built.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - main figures
   * - ``sbr_bank``
     - SIGNOFF PASS, 27 checks
     - setup +15.1 ps (SS), +1,343.1 ps in shift; hold +8.8 ps (FF);
       sign-off port skew 23.3 ps; clock slew 27.4 ps; IR 0.46%; 51.9 mW;
       34,685 placed cells
   * - ``sbr_header``
     - SIGNOFF PASS, 27 checks
     - setup +3.3 ps (SS), +1,250.4 ps in shift; hold +5.4 ps (FF);
       sign-off port skew 26.1 ps; clock slew 35.6 ps; IR 0.41%; 43.7 mW;
       37,575 placed cells
   * - ``sbr_router``
     - SIGNOFF PASS, 28 checks
     - setup +9.3 ps (SS), +796.4 ps in shift; hold +10.6 ps (FF), +12.5 ps
       (SS); sign-off port skew 40.8 ps at SS (``scan_tail_q[1]``, 50 ps
       allowed); clock slew 27.7 ps at TT; worst signal slew 286.4 ps at SS
       (320 ps allowed); IR 1.96% at the bumps; 265.6 mW; 27,047 placed
       cells; DRC and LVS pass

runs/signoff.csv holds the rows of this run at every level (commit
c4731c8). The partitions' rows did not change from the clean run of
edfd8f2.

``signoff run signoff/NAME.toml --release`` of each level, at commit
c4731c8, with its own ``--out``: SIGNOFF PASS at every level (see "Release
runs" below).

The project's checks after sign-off
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every level
     - PASS (top: 48 chains, 4,379 top flops and 35,076 partition flops
       shifted through)
   * - scan capture, every level
     - PASS
   * - floorplan check, every level
     - PASS
   * - four-state check
     - PASS
   * - flat timing
     - FAIL in func and mbist at SS, on one path. ``u_bank0/u_fb_port.in_ready``
       to ``u_feedback.count_report`` misses setup by 10.2 ps. Its capture
       register is clocked at 455.0 ps, against a launch at 534.4 ps inside
       the bank. Every other boundary meets setup at SS (next worst
       ``u_bank1`` +10.2 ps). Every boundary meets hold at FF (worst
       ``u_bank2`` +15.8 ps). At FF the whole flat design reads setup
       +160.1 ps and hold +4.8 ps.
   * - port register skew
     - FAIL on 3 of 10 boundary corners.
       ``u_bank0`` at SS: 44.1 ps at the top's ``scan_tail_q[1]``, with
       ``scan_tail_q[3]`` 33.8 ps early.
       ``u_bank0`` at FF: 34.1 ps at ``u_bank0/u_rsp.entries[211]``.
       ``u_bank1`` at FF: 30.0 ps at ``u_bank1/u_rsp.entries[211]``.
       The other seven pass (21.3 to 28.9 ps).
   * - IR sum
     - PASS: VDD 1.874% + 0.434% = 2.308%, VSS 1.960% + 0.465% = 2.424%
       (3% allowed)
   * - SLVT share
     - PASS: bank 6.6%, header 4.7%, top 7.0%, block 6.3% (35% allowed)

The run ended with ``signoff-verdict: NOT SIGNED OFF, 2 of 17 steps did not
pass``.

Against the clean run of edfd8f2
--------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - edfd8f2
     - f613c15
   * - top sign-off
     - FAIL (slew, clocks)
     - PASS
   * - top setup / hold (sign-off)
     - +1.4 / +7.5 ps
     - +9.3 / +10.6 ps
   * - worst signal slew at SS
     - 414.3 ps (``wire6687/A``)
     - 286.4 ps
   * - sign-off port skew at SS / clock slew at TT
     - 62.9 / 83.8 ps
     - 40.8 / 27.7 ps
   * - flat timing, worst boundary setup at SS
     - +8.9 ps (``u_bank1``)
     - -10.2 ps (``u_bank0``)
   * - port register skew, boundary corners over 30 ps
     - 4 of 10, worst 71.9 ps
     - 3 of 10, worst 44.1 ps
   * - top placed cells
     - 27,074
     - 27,047

Causes and next steps
---------------------

* Both failing checks turn on top registers that the routed tree clocks
  early.

  * The lift of runs/top_tail_and_slew.rst brought ``scan_tail_q[1]`` and
    ``scan_tail_q[3]`` to within 25 ps of the median on the placement
    estimate. After routing they lie 44.1 and 33.8 ps before the boundary
    mean.
  * ``u_feedback.count_report`` is clocked 46 ps before the top's mean at
    SS (455.0 against about 501 ps). The path into it from ``u_bank0``
    misses by 10.2 ps in flat timing, although the top's own sign-off, which
    reads the bank through its timing view, meets setup everywhere by 9.3 ps
    or more. (Corrected later, in runs/boundary_feeds.rst: 455.0 ps is the
    capture clock with the early 0.95 derate, and the port skew table puts
    the register 10.5 ps before the common mean. The cause is that the
    bank's view reads the path 18 ps faster than flat timing.)
  * Next steps (not tried): a smaller lift gap, so that the estimate leaves
    margin for the routed tree; a lift judged on the global route's
    parasitics as well; and a flat setup check of the boundary paths in the
    top's ECO stage, whose threshold swaps could then speed such a path.

* The banks' ``u_rsp.entries[211]`` register is early inside each bank at
  FF (34.1 ps in ``u_bank0``). The top cannot move it. It needs a bank
  rebuild.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME``
ran at commit c4731c8 in a second clone (``/var/cache/crestview-sbr/release4r``).
Its ``build/flow`` and ``build/signoff`` are links to the clean run's
folders, which these runs only read. The top ran at 8 threads, and the
partitions one after the other at 3.

.. list-table::
   :header-rows: 1

   * - level
     - threads
     - time
     - verdict
   * - ``sbr_bank``
     - 3
     - 20:46 to 21:10 UTC
     - ``SIGNOFF PASS sbr_bank: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults`` (record 19 of 19)
   * - ``sbr_header``
     - 3
     - 21:10 to 21:42 UTC
     - ``SIGNOFF PASS sbr_header: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults`` (record 19 of 19)
   * - ``sbr_router``
     - 8
     - 20:46 to 21:28 UTC
     - ``SIGNOFF PASS sbr_router: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults`` (record 20 of 20, levels 2 of 2, DRC 3 of
       3)

``lock`` reads N/A in these runs and in the recorded run: both clones lie
outside the folder whose parent holds the locked limits, so the runs found
no lock to compare. ``signoff lock`` in the working copy passes (0 of 3
locked files missing or changed).

Hand-off
--------

``make handoff`` ran in the clean clone at f613c15 after the project
checks, from 20:58 to 21:03 UTC. Its clone held the uncommitted
runs/signoff.csv of the ``--record`` run, so the manifest marks the commit
"with local changes"; that file equals the one committed in c4731c8.

* Views: 44 files in ``build/handoff/manifest.txt`` (15 for each partition,
  14 for the top), each with its size, checksum and layout commit.
  ``HANDOFF MANIFEST PASS``.
* Memory test on the final netlists: ``MBIST GATESIM PASS``, 3 of 3 runs.
  The march takes 2,659 cycles with no fail flag, and the two runs with
  planted faults raise exactly their memories' flags (``2020101`` and
  ``5088400``).
* Port budgets: ``PORT BUDGETS FAIL, 5 of 80 group budgets exceed the
  partitions' constraints``. The bank's ``fbq_ready`` outputs use 739.9 ps
  outside in func and mbist (655 ps allowed), which is the flat timing miss
  above. Its scan inputs use 713.7 ps (710 allowed), and its test controls
  in shift 2,648.4 ps (2,500 allowed). doc/integration.rst lists them. The
  make target passes on this result by design, since it hands off what it
  measured.

What did not run
----------------

* No bank or header was rebuilt: their layouts are those of the earlier
  clean runs, with equal stage stamps.

* The repeater ECO of runs/top_tail_and_slew.rst is not in the flow.
