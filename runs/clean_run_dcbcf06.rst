Clean run of dcbcf06 (not released)
===================================

This is the record of the fourth ``make signoff`` from a clean clone that
was to make release 1.0; it did not (the earlier ones:
runs/clean_run_60986ed.rst, runs/clean_run_edfd8f2.rst,
runs/clean_run_f613c15.rst; the next one: runs/release_1_0.rst). It
carries the fixes of runs/boundary_feeds.rst.

The partitions pass. Flat timing now passes, and port register skew
passes on 9 of 10 boundary corners (3 of 10 failed before). The top's
``signoff run`` fails on one pin's slew, 324.2 ps against 320 ps, so the
run ends NOT SIGNED OFF, 2 of 17 steps. No ``--release`` run was made.

Run
---

* Clone: ``/var/cache/crestview-sbr/release3``, brought to commit dcbcf06
  by ``git pull``. ``build/`` is a link to a folder beside it. Threads as
  pinned in the makefiles.
* ``make signoff SIGNOFF_ARGS=--record`` started at 23:11:50 UTC and gave
  its verdict at 02:54 UTC.
* The partitions: the stage stamps kept both layouts. Their ECO stages had
  run again in a start on commit edc2dab (stopped when dcbcf06 was made),
  because ``flow/scripts/clock_feeds.tcl``, which their ECO scripts source,
  had changed. Their sign-off figures equal those of the clean run of
  f613c15 to the last digit (runs/signoff.csv took no change in their
  rows).
* The top was built again from its floorplan.

.. list-table::
   :header-rows: 1

   * - stage of ``sbr_router``
     - time
   * - views, floorplan and placement
     - 23:12 to 23:23 UTC
   * - clock tree and repair
     - 10 min 40 s
   * - global route, repair and feed trim
     - 25 min 57 s
   * - detailed route
     - 30 min 35 s (0 violations)
   * - final report
     - 4 min 10 s
   * - ECO stage: feed trim, func swaps, shift swaps, slew swaps, report
       and GDS
     - 00:36 to 01:18 UTC
   * - ``signoff run``, 4 threads
     - to 02:37 UTC; DRC ended last, at 4,762 s
   * - project checks
     - 02:37 to 02:54 UTC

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
     - SIGNOFF FAIL: electrical
     - ``fail slew/func/SS: 1 pins over; worst u_bank1/scan_in[2] 0.3242 ns
       (at most 0.32)``, and the same in shift and mbist. Every other check
       passes: setup +5.6 ps (SS), hold +8.0 ps (FF), shift setup +751.5 ps,
       sign-off port skew 26.8 ps (was 40.8), clock slew 27.5 ps, clock skew
       57.2 ps, IR 1.96%, 265.6 mW, DRC 0, 27,131 placed cells.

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
     - PASS. SS, func and mbist: worst setup +7.4 ps, ``u_bank3`` into
       ``u_dispatch.req_data[160]``; by boundary ``u_bank0`` +141.3 ps (the
       path that missed by 10.2 ps before), ``u_bank1`` +25.5, ``u_bank2``
       +152.1, ``u_bank3`` +7.4, ``u_header`` +86.9 ps. FF: worst hold
       +5.0 ps; by boundary 12.0 ps (``u_bank3``) or more.
   * - port register skew (30 ps)
     - FAIL on 1 of 10 boundary corners: ``u_header`` at SS, 33.1 ps, at the
       header's ``u_pay_skid.entry[1][128]`` (33.1 ps before the mean). The
       banks: 27.6, 27.3, 27.4, 29.8 ps at SS and 24.1, 22.7, 22.2, 26.9 ps
       at FF; the header 20.8 ps at FF.
   * - IR sum
     - PASS: VDD 2.308%, VSS 2.424% (3% allowed)
   * - SLVT share
     - PASS: block 6.3% (35% allowed)

Causes of the two misses
------------------------

**Slew at u_bank1/scan_in[2].** The net runs 194 um from ``wire6588``, a
``BUFx12f`` at (126.0, 30.3) um west of the header, to the bank's pin at
(224.0, 126.0) um, with no repeater (37.3 fF). The slew swap step took the
driver to SLVT and could go no further. In a scratch build on this run's
placement the same net (there ``u_bank1/scan_in[1]``, 192.9 um) had a
repeater at the end of the tree stage, at (184.9, 101.6) um, and the
setup repair after global routing took it out ("Removed" buffers), as the
tree stage's repair had done to a scan output net in the clean run of
edfd8f2 (runs/top_tail_and_slew.rst). No repair runs after it. Every other
net over 240 ps in this run was 147 um or shorter.

**Header at SS.** The routed feed trim read the header's lateness as
-9.2 ps at SS, with a predicted worst of 26.7 ps. The check read -18.7 ps
and 33.1 ps. The check reads every clock arrival about 2% later than the
trim's extraction does (the top registers' mean 536.3 against
1.05 x 498.5 = 523.4 ps at ``u_bank0``), and the header, whose feed is
the shortest, loses the most. Its band is narrow: from the tables, only a
lateness within about 6 ps keeps it under 28 ps at SS.

(Found after this run, in runs/boundary_feeds.rst, "The trim's reading of
the clock": the extractions are the same; the trim read the midpoint of
the early and late arrivals scaled by 1.05, where the check reads the late
arrival. Commit faf5a93 fixes the reading.)

Trials at global route after this run
-------------------------------------

Scratch tree and global route stages on this run's placement, at 8 threads
(``/var/cache/crestview-sbr/cts8``), not in the repository's flow:

* The tree stage's last ``repair_design`` with ``-max_wire_length 150``
  added 39 buffers on 37 nets. The global route's repair still took the
  repeater out of the bank scan input net: 192.9 um again.
* With ``SKIP_BUFFER_REMOVAL = 1`` as well, no two-pin net over 150 um was
  left at global route, and the tree stage's setup repair ended at +0.8 ps
  in the flow's reading (-54.1 ps with buffer removal). But the repair
  after global routing stopped at -147.1 ps on ``scan_out[40]`` in the
  flow's reading of the constraints, where the run above reached +0.1 ps
  by removing six buffers. The feeds' predicted
  worst was 27.3 ps or less at every boundary.

Neither was put into the flow. Commit f680c9e puts a third remedy into the
top's global route hook (``flow/scripts/grt_clock_feeds.tcl``): after the
flow's setup repair, ``repair_design`` with the flow's margins and
``-max_wire_length 150`` on the global route's parasitics, then
``detailed_placement`` and an incremental global route. A scratch global
route of this run's tree stage with it inserted 45 buffers on 45 nets and
left no two-pin net over 150 um; the feed trim made the same 26 swaps, and
the flow's TNS at the end of the stage was the same -28.4 ps as in this
run. It has not been through detailed routing or sign-off.
