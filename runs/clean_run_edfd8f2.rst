Clean run of edfd8f2 (not released)
===================================

Release 1.0 is not made. This is the record of the second ``make signoff``
run from a clean clone that was to make it. Both partitions have SIGNOFF
PASS, in the recorded run and in a ``--release`` run each. The top has
SIGNOFF FAIL on one signal slew pin and on two clock items at the chain
tail registers, with every slack item passing, so the run ended NOT SIGNED
OFF. The first attempt, on commit 60986ed, is in runs/clean_run_60986ed.rst.

Run
---

* Clone: ``git clone`` of main into ``/var/cache/crestview-sbr/release3``,
  with ``build/`` a link to an empty folder beside it. Threads as pinned in
  the makefiles: 6 for each partition, 8 for the top, 4 for each sign-off
  run.
* The header's build folder was copied from the second clean clone of
  runs/clean_run_60986ed.rst (``release2``, built there from synthesis at
  commit 86c0e6d), and every file in it was given one date later than the
  clone's files. Its stage stamps equal those of this commit, since no
  header input changed after 86c0e6d, so no header stage was rebuilt. A
  first start without the new dates had ORFS synthesize the header again
  by file date, and was stopped after a minute.
* ``make signoff SIGNOFF_ARGS=--record`` started at 11:30 UTC on commit
  c58fbc5. The bank was built from synthesis with the new ``rsp_ready``
  budget. The top of bfc865c stopped in global placement on an error in
  ``clear_header_strip.tcl`` (a name read as a global inside the hook's
  procedure); edfd8f2 fixes it.
* ``make signoff SIGNOFF_ARGS=--record`` started again at 12:38 UTC on
  commit edfd8f2. The stamps kept both partitions, which were signed off
  again while the top was built from synthesis.

The partitions are therefore clean builds of c58fbc5 (bank) and 86c0e6d
(header), whose inputs equal edfd8f2's, and the top is a clean build of
edfd8f2.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``sbr_bank``
     - ``sbr_header`` (86c0e6d build)
     - ``sbr_router``
   * - synthesis to placement
     - 6 min 25 s
     - about 5 min
     - 9 min 5 s
   * - clock tree and repair
     - 1 min 31 s
     - 3 min 23 s
     - 11 min 30 s
   * - global route and repair
     - 4 min 20 s
     - 6 min 15 s
     - 22 min 58 s
   * - detailed route
     - 37 min 51 s
     - 1 h 58 min 56 s
     - 25 min 9 s
   * - fill, final report, ECO stage
     - about 6 min
     - about 8 min
     - about 42 min (feed trim 30 min)
   * - sign-off run (4 threads)
     - about 16 min
     - about 21 min
     - about 40 min

The top took 1 h 51 min from synthesis to GDS. Its feed-trim ECO step read
both corners' SPEF after each trial swap, and its memory grew by about
1 GB a minute to 34 GB before it ended; the machine has 47 GB.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - main figures
   * - ``sbr_bank``
     - SIGNOFF PASS, 27 checks; ``--release``: SIGNOFF PASS, 28 checks
     - setup +15.1 ps (SS), +1,343.1 ps in shift; hold +8.8 ps (FF);
       sign-off port skew 23.3 ps; IR 0.46%; 51.9 mW; 34,685 placed cells
   * - ``sbr_header``
     - SIGNOFF PASS, 27 checks; ``--release``: SIGNOFF PASS, 28 checks
     - setup +3.3 ps (SS), +1,250.4 ps in shift; hold +5.4 ps (FF), +21.1
       ps (SS); sign-off port skew 26.1 ps; IR 0.41%; 43.7 mW; 37,575 placed
       cells
   * - ``sbr_router``
     - SIGNOFF FAIL
     - see below

The ``--release`` runs were made in a copy of the clone at commit ba0262a,
which records the partitions' rows of runs/signoff.csv, with their own
``--out`` folders.

``sbr_router`` fails on two checks:

* electrical: one pin over 320 ps of slew in every mode, ``wire6687/A`` at
  414.3 ps (SS), 409.2 ps (TT) and 407.5 ps (FF). Its net runs about 250 um
  from ``wire6693``, a ``BUFx12`` in SLVT above the header's north-west
  corner, past the header to a buffer east of it. The driver is already
  SLVT, so the slew ECO had nothing to swap.
* clocks: port register skew 62.9 ps at SS in func and mbist (50 ps
  allowed). ``scan_tail_q[1]`` is clocked at 447.3 ps against a mean of
  510.2 ps, and one more tail register is over. Clock slew at TT in every
  mode: 83.8 ps at ``scan_tail_q[3]``/CLK (60 ps allowed). Both registers
  hang on ``clknet_5_21__leaf_clk``, the nine-sink net of a ``BUFx24`` at
  the fifth level of the tree, which spans 45 um; they lie below the 3rd
  percentile that the branch balance starts from, so it leaves them early.

Every slack item passes (45 of 45), as do DRC, LVS, equivalence,
crossings, the bench and the gate-level simulation, IR drop, power and
routing.

The project's checks after sign-off
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every level
     - PASS
   * - scan capture, every level
     - PASS
   * - floorplan check, every level
     - PASS
   * - four-state check
     - PASS
   * - flat timing
     - PASS: every boundary meets setup at SS and hold at FF in func and
       mbist (worst boundary setup +8.9 ps at ``u_bank1``, worst hold +13.0
       ps at ``u_bank0``); the whole flat design reads setup +1.4 ps and
       hold +4.0 ps
   * - port register skew
     - FAIL on 4 of 10 boundary corners. SS: ``u_bank0`` 71.9 ps (the top's
       ``scan_tail_q[1]`` and ``scan_tail_q[3]``, 71.9 and 59.6 ps early),
       ``u_bank3`` 31.2 ps (a bank response entry register); ``u_bank1``
       26.7, ``u_bank2`` 27.5 and ``u_header`` 30.0 ps pass. FF:
       ``u_bank0`` 39.1 and ``u_bank1`` 30.2 ps fail; ``u_bank2``,
       ``u_bank3`` and ``u_header`` pass (20.8 to 27.0 ps)
   * - IR sum
     - PASS: VDD 1.873% + 0.434% = 2.308%, VSS 1.959% + 0.465% = 2.424%
       (3% allowed)
   * - SLVT share
     - PASS: bank 6.6%, header 4.7%, top 6.9%, block 6.3% (35% allowed)

The run ended at 16:10 UTC with ``signoff-verdict: NOT SIGNED OFF, 2 of 17
steps did not pass``: the top's sign-off and the port register check.

The bank's port registers, measured alone, now lie from 243.7 to 281.3 ps
at SS (mean 267.1 ps) and from 147.9 to 188.3 ps at FF. The clean build of
86c0e6d, before the ``rsp_ready`` budget, had 250.5 to 317.0 ps at SS, with
the 179 response send registers at 305.6 to 317.0 ps behind two delay
buffers on their clock gate. The bank's clock tree step needed no delay
buffer on that gate in this run.

Causes and next steps
---------------------

* The slew pin is a placement-repair miss. ``wire6693`` drives 252 um of
  routed wire around the header to ``wire6687``. A repeater above the
  header, near the wire's midpoint (about x 268, y 102 um), would split it.
  A draft ECO step that places that repeater and routes incrementally was
  tried on a copy of the routed database (not committed): incremental
  global route gave the two new nets their guides, but the detailed router,
  reloading the finished and filled database, stopped at 168 metal spacing
  violations on M1 and M2 whether or not the other nets kept their guides,
  where the flow's own route had none. Removing the fillers before the
  route and placing them again after it was not tried.
* The two early tail registers sit on a leaf net of a fifth-level clock
  buffer. The top's branch balance targets the 97th percentile and only
  delays branches above the 3rd, so registers below that are left as they
  are.
* The top's feed-trim ECO step reads the SPEF at both corners after each
  trial swap, and grew by about 1 GB a minute (34 GB at its end).

What did not run
----------------

* No ``--release`` run of the top, since it fails sign-off.
* ``make handoff`` was not run on these layouts, so the hand-off views,
  the port budget tables and the memory test on the final netlists are
  still those of closure 2.
