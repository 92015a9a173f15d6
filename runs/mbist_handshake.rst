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

Not yet run to sign-off. The partitions are built from their stage stamps in
a clean clone, and ``make signoff`` then lays out the top on the mended RTL.
