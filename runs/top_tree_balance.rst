Top: port register skew and the scan input hop, closed at the tree stage
========================================================================

The build of e86e4b9 (runs/mbist_handshake.rst) ended ``NOT SIGNED OFF, 2
of 18 steps did not pass``: port register skew at SS (``u_header`` 34.3 ps,
``u_bank1`` 30.1 ps, 30 allowed) and flat timing in shift at FF (-2.7 ps
from ``scan_head_q[16]`` into ``u_bank2/scan_in[0]``). Both were read again
on the top's tree stage, with e86e4b9's netlist and placement and views
written from the partitions' tree-stage databases (scratch clones, not in
the repository), and on the global route of each trial.

Cause
-----

The port register check puts each boundary's top and partition registers
together and holds each within 30 ps of their mean. The top's
``leaf_balance`` delayed early branches up to the 97th percentile of the
register arrivals, so the latest 3% stayed late. On this placement they
were the partition chains' tail registers (``scan_tail_q[0..7]`` and
``[36..39]``), on two leaves that the tree builder's long-net repair had
put behind a repeater 100 um away (``max_length7721``, a BUFx16f). At SS
they were 25 to 39 ps after the boundary's top mean. They capture the
partitions' ``scan_out``, so the check counts them on the ``u_bank0`` and
``u_header`` boundaries, and the best that any feed could reach there was
29.0 and 32.3 ps from the mean before routing. In e86e4b9's routed build
the late top register of the header boundary was another one
(``u_order.store[10][2]``), with the same effect.

The root delays ahead of the register tree were taken out again when one
overshot, which can leave the latest partition late, and the trims can
make a feed faster only by its few BUFx12f swaps. Keeping the last root
delay was tried and left every partition 15 to 53 ps early at the global
route, which the trims could not take back at both corners.

The hop into ``u_bank2/scan_in[0]`` is short, the bank's fast view
under-reads its hold, and routing and the routed feed trims took up to
28 ps from it after the tree repair had left it at its 15 ps margin. No
threshold swap of the ECO can mend it once routed.

The hold derate of 52f5a3e (1.15 to 1.20 on the partitions' hold checks in
the top's repairs) does not cause the tree stage's hold buffers: with 1.15
and with 1.20 the tree repair found the same 4,035 endpoints and put in the
same 3,104 buffers, and the boundaries read the same. Nearly all of those
buffers sit on the top's own scan hops (``u_merge`` 1,272, ``u_ingress``
261, ``u_dispatch`` 232). The derate stays.

Fix
---

``flow/scripts/top_cts.tcl`` (5971e8d, comments shortened in 78efcc0):

* ``leaf_balance`` balances to the latest register, capped 60 ps after the
  97th percentile.
* Each partition scan input takes HB2 delay cells at its pin until its hold
  slack in the flow's reading is 50 ps. The pins carry data only in shift.
* The root delay rule is as before.

Trials on e86e4b9's placement
-----------------------------

Best reachable worst register (the check's model at the best lateness) and
the worst after the global-route trim, every boundary:

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold buffers at the tree
     - best, tree stage (SS)
     - best, global route (SS / FF)
     - after the global-route trim (SS / FF)
   * - 97th percentile (e86e4b9)
     - 3,104
     - 17.3 to 32.3 ps
     - 18.5 to 32.6 / 22.6 to 31.7 ps
     - not run
   * - latest register, last root delay kept (83e1749)
     - 1,742
     - 14.4 to 19.5 ps
     - 24.9 to 26.3 / 27.8 to 28.6 ps
     - 26.7 to 29.9 / 31.8 to 40.7 ps
   * - latest register, root rule as before (5971e8d)
     - 1,701
     - 14.4 to 19.5 ps
     - 16.3 to 26.4 / 17.2 to 24.0 ps
     - 21.3 to 27.7 / 21.1 to 34.0 ps

The trials ran on views from the partitions' tree-stage databases, whose
clock latency is about 40 ps over the routed partitions', so they judge the
top's tree and not the feeds' final balance.

The build
---------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone, at 5971e8d. Its
partitions had been built from an empty build folder in the same clone at
d713920 (their inputs are the same in content at 5971e8d, so their stage
stamps kept them); the top was built from its floorplan, 17:11 to 19:00
UTC, then signed off. 78efcc0 and later commits change comments, documents
and records only.

.. list-table::
   :header-rows: 1

   * - top stage
     - result
   * - tree
     - balanced to 395.4 ps at SS (97th percentile 387.8 ps), 239 balance
       buffers, 3 root delays; hold repair 3,328 buffers (4,224
       endpoints); 7 scan input delay cells, worst 50.3 ps; every
       boundary's worst register 15.7 to 25.6 ps (placement estimate)
   * - global route
     - 303 hold buffers; trim 19 swaps, balance cost 5,886 to 437 ps2;
       every boundary 22.0 to 26.3 ps at SS and 19.7 to 28.6 ps at FF
   * - detailed route
     - 21 min, 0 violations
   * - ECO stage
     - the extraction read every partition 30 to 50 ps later at SS than
       the global route; lift 4 swaps, trim 19 swaps (balance cost 20,547
       to 762 ps2), every boundary 20.9 to 27.8 ps at SS and 18.1 to
       29.1 ps at FF; func 19 setup swaps, setup +14.8 ps, hold +3.9 ps

.. code-block:: text

   SIGNOFF PASS sbr_router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat-timing: 0 of 6 runs failed (each mode at two corners)
   port_skew: u_header 1912 top and  912 partition ... worst 27.8 ps from the mean (budget 30.0): pass
   port_skew: u_bank1   798 top and  653 partition ... worst 29.2 ps from the mean (budget 30.0): pass
   signoff-verdict: SIGNOFF PASS at every level, and every project check passed

.. list-table::
   :header-rows: 1

   * - check
     - build of e86e4b9
     - build of 5971e8d
   * - port register skew, SS
     - 28.0 to 34.3 ps (``u_header`` 34.3, ``u_bank1`` 30.1): fail
     - 20.9 to 27.8 ps (``u_header`` 27.8): pass
   * - port register skew, FF
     - 22.8 to 25.9 ps
     - 18.2 to 29.2 ps (``u_bank1`` 29.2): pass
   * - flat hold, shift at FF
     - -2.7 ps (``u_bank2/scan_in[0]`` hop): fail
     - +3.9 ps worst; the ``u_bank2/scan_in[0]`` hop +21.4 ps
   * - top setup / hold (sign-off)
     - +1.7 / +8.1 ps
     - +13.7 ps (SS, ``scan_out[42]``) / +3.9 ps (FF, ``u_merge`` return
       to wait register)
   * - sign-off port skew, clock skew, clock slew
     - 34.2, 56.1, 35.0 ps
     - 26.9, 53.0, 35.6 ps
   * - IR, power, placed cells
     - 1.96%, 265.4 mW, 27,690
     - 1.96%, 265.5 mW, 27,713
   * - run verdict
     - NOT SIGNED OFF, 2 of 18 steps
     - SIGNOFF PASS at every level, every project check passed

The partitions' rows repeat the build of e86e4b9 exactly. The budget check
reads ``PORT BUDGETS PASS, 76 group budgets``, the IR sum 2.306% (VDD) and
2.422% (VSS), the SLVT share 6.3%.

Not settled
-----------

* ``u_bank1`` at FF is 0.8 ps inside the port skew budget, and the top's
  hold 3.9 ps at FF. The feeds cannot sit on their best lateness at both
  corners, and the global route and the extraction disagree by 30 to 50 ps
  on the top's tree against the feeds, so the routed trim carries the
  balance alone.
* The tree repair's hold buffers follow the placement (3,328 here, 1,701
  in the trial on the same tree rule), not the partition hold derate.

.. image:: sbr_router_tree_balance.png
