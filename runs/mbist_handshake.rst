Memory test handshake: done after a late start fall and across a core reset
===========================================================================

The ``tck`` side of the memory test formed ``mbist_done`` at every edge as
``request && acknowledge`` and loaded ``mbist_fail`` on the same levels. Two
rules of the Interface page, section Memory test, did not hold:

* A start that fell in the last ``tck`` cycle before the march ended still
  got a one-cycle done, one edge after the edge that first sampled the start
  low, and loaded the flags. The request falls one edge after the registered
  start, so the old request raised done at that edge.
* A core reset with ``mbist_start`` held pulled ``mbist_done`` low 40 to 50
  ``clk`` cycles after ``rst_n`` rose, because the reset clears the core's
  acknowledge, and done rose a second time when the restarted march ended.

Commit ffd6324 forms done as ``start && request && (mbist_done ||
acknowledge)`` and loads the flags only while the registered start is high.
Only ``rtl/sbr_top_tck.sv`` changed. The partitions keep their layouts, and
the top is laid out again.

Testbench
---------

The run ``test=mbist_handshake`` times a clean march (done at ``tck`` edge
133 after the start rise, 2,660 ``clk`` cycles), lowers the start in each of
the last six ``tck`` cycles before done, and holds ``rst_n`` low for 8 cycles
at ten offsets from 60 ``clk`` cycles before the done rise to 48 after it,
with the start held. ``make bench`` in Verilator:

.. list-table::
   :header-rows: 1

   * - ``rtl/sbr_top_tck.sv``
     - ``test=mbist_handshake``
     - other runs
   * - c02b17c (before)
     - fails: ``mbist_done high at edge N+1, start fall 1 tck cycles before
       done`` (and 2 cycles), ``mbist_done fell while mbist_start is high,
       core reset at -36 clk cycles from done`` and ``mbist_done rose 2 times
       for one start rise`` at every offset from -36 to 48
     - 10 of 10 pass
   * - ffd6324 (after)
     - passes, also with ``tck`` phases from seeds 1 to 9 and from random and
       all-ones starts
     - 10 of 10 pass, 11 runs 7.3 s in all

With ``+mem_fault=u_bank0.u_ctx_a,u_header.u_pay_hi`` the flag half of the
rule fails on the old file too (``mbist_fail 4000001 at edge N+1 without a
done``). The committed run uses clean memories, so there ``mbist_fail`` is 0
in either case and only the done checks can fail.

``test=resets`` lowered the start as soon as done was high after a core
reset near the done rise, then allowed 200 cycles for the ports. With the
mend, done stays high through the reset while the restarted march keeps the
ports low, so both seeds failed on ffd6324 (``in_ready and fb_ready not high
200 cycles after core reset at tck cycle -4``). The run now waits for the
restarted march to open the ports before the start falls.

``signoff run signoff/sbr_router.toml --only lock,design,bench`` at ad5330d:
``PASS bench 15 of 15 items passed``.

Layout of the top
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of e86e4b9 from
an empty build folder, on a 15-core machine, from 23:42 to 05:27 UTC
(every level from synthesis, the partitions side by side at 6 threads, the
top at 8).
The RTL, constraints and flow scripts that it builds are those of ffd6324
and 52f5a3e.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - result
   * - ``sbr_bank``
     - to GDS, 23:42 to 00:37
     - detailed route 36 min 24 s, 0 violations; ECO stage: no swaps
   * - ``sbr_header``
     - to GDS, 23:42 to 02:02
     - detailed route 1 h 54 min, 0 violations (16,743 after the 0th
       iteration, then 2,080, 1,247, 38)
   * - ``sbr_router``
     - views and floorplan from 02:02
     - placed and clock tree by 02:23; the tree-stage repair put in 3,344
       hold buffers (4,228 endpoints under the 15 ps margin)
   * - 
     - global route, to 02:47
     - 363 more hold buffers, 3,705 hold and 258 clock buffers in all;
       the flow's setup reading at SS -23.8 ps at ``scan_out[40]``, with
       the budget constraints
   * - 
     - detailed route, to 03:14
     - 25 min 52 s, 0 violations (9,610 after the 0th iteration)
   * - 
     - ECO stage, 03:18 to 04:16
     - lift: 3 swaps; feed trim: 20 swaps, balance cost 45,173 to
       2,119 ps2, every boundary's worst register 28.0 to 34.3 ps from its
       mean at SS (``u_header`` 34.3 ps) and 22.8 to 25.8 ps at FF in the
       trim's reading; func: no swaps, setup +1.7 ps at SS, hold +10.7 ps
       at FF and +15.0 ps at SS in the ECO's reading with the partition
       margins; shift: no swap found for -13.6 ps of hold at FF in that
       reading; slew: 0 pins over their limit

Sign-off in the same run (``--record``; the partitions' rows of
runs/signoff.csv came out equal to those of the build of 6ed9d0f, and the
top's rows are this build's):

.. code-block:: text

   SIGNOFF PASS sbr_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbr_header: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbr_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's figures: setup +1.7 ps at SS (``u_dispatch.pay_data[203]``, in
func and mbist), hold +8.1 ps at FF (shift, a scan input of ``u_bank2``'s
view), +14.7 ps at SS and +11.7 ps at TT, sign-off port skew 34.2 ps,
clock skew 56.1 ps, clock slew 35.0 ps, IR 1.96% (VSS) and 1.87% (VDD),
265.4 mW, 21,527 synthesized and 27,690 placed cells; DRC 3 of 3 (2,585 s
into the run) and LVS pass. Its gate simulation ran the
eleven bench runs, ``test=mbist_handshake`` among them, on the synthesized
and the final netlist: 22 of 22 items pass.

The project's own checks, from the same run:

.. code-block:: text

   signoff-verdict: NOT SIGNED OFF, 2 of 18 steps did not pass

* Scan shift, scan capture and the floorplan check at every level, the
  four-state check, the IR sum (VDD 2.307%, VSS 2.422%, 3% allowed), the
  SLVT share (block 6.3%) and the budget check (``PORT BUDGETS PASS, 76
  group budgets within the budget table, 8 groups with no timed path in a
  mode``) pass.
* Flat timing passes in func and mbist at both corners (SS setup +1.7 ps,
  FF hold +5.4 ps, every boundary +20.4 ps of hold or more at FF) and in
  shift at SS, and **fails in shift at FF**: -2.7 ps of hold from
  ``scan_head_q[16]`` through ``u_bank2/scan_in[0]`` to
  ``u_bank2/u_req_port.entry[1][13]``, the same hop as in the build of
  6ed9d0f (-2.3 ps there). The top's sign-off reads the same hop, from
  ``scan_head_q[16]`` to the view's ``scan_in[0]``, at +8.1 ps (its worst
  hold). With the early derate of 1.20 the ECO's shift round read
  -13.6 ps and found no threshold swap for it.
* Port register skew passes at FF (every boundary 22.8 to 25.9 ps) and
  **fails at SS** on two of five boundaries (30 ps allowed): ``u_header``
  34.3 ps, set by the header's own ``u_payload.g_entry[2].value[94]``
  (+34.3 ps from the boundary's mean; the top's ``u_order.store[10][2]``
  is +33.1 ps), and ``u_bank1`` 30.1 ps, set by the top's
  ``u_mbist.fail_flags[8]`` (-30.1 ps). The ECO's feed trim had read
  ``u_header`` at 34.3 ps too.

Both misses lie in the clock and scan closure of the top, not in the
mended logic. The derate change of 52f5a3e was made for the first and did
not reach it; nothing in this change was aimed at the second.

The routed top (``runs/sbr_router_handshake.png``, drawn by
``flow/scripts/route_image.tcl`` from the ECO stage's final database):

.. image:: sbr_router_handshake.png
