Top: early tail registers and a long scan output net
====================================================

The clean run of commit edfd8f2 (runs/clean_run_edfd8f2.rst) ended with
SIGNOFF FAIL at ``sbr_router`` on two checks, with every slack item
passing. This record gives their causes, the fixes of commits fb525b3,
ec2a099 and f613c15, and a post-route repair that was tried and left out.

The tool's lines
----------------

From ``signoff run signoff/sbr_router.toml --record`` on the edfd8f2 top:

.. code-block:: text

   clocks  port_skew/func/SS/clk  fail  0.062907 ns (at most 0.05),
           scan_tail_q[1]$_DFF_P_/CLK at 0.4473, mean 0.5102; 2 of 810 port registers over
   clocks  slew/func/TT           fail  83.816 ps (at most 60), scan_tail_q[3]$_DFF_P_/CLK;
           1 of 4380 pins over
   electrical                     fail  wire6687/A at 414.3 ps (SS), 409.2 ps (TT), 407.5 ps (FF)

The same port skew and clock slew items failed in mbist, and the port skew
item at SS passed in shift only because shift allows 250 ps.

Causes
------

Both were read from the edfd8f2 build with scratch OpenROAD sessions. The
first loaded sign-off's layout and SS parasitics. The second loaded each
stage's database of the flow in turn.

**Tail registers.** ``clknet_5_21__leaf_clk``, the net of the fifth-level
``clkbuf_5_21__f_clk``, drives two leaf buffers, three branch-balance
buffers, a dummy load and two registers directly: ``scan_tail_q[1]`` and
``scan_tail_q[3]``, the top's tail registers of two partition chains. The
net runs from (369, 88) to (432, 5) um. Its registers therefore miss one
leaf buffer's delay, about 40 ps, and ``scan_tail_q[3]`` at the far end
sees the slew of the whole net. The branch balance (``cts_leaf_balance.tcl``)
delays a tree node only when every register below it stays under its
target. Every node above these two registers also carries later registers,
so it left them as they were. At the tree stage they lay at 315.3 and
332.7 ps against a median of 359.0 ps (SS, placement estimate).

**Long net.** ``wire6687/A`` is the load of ``net6692``, driven by
``wire6693`` at (142.6, 101.8) um, and the net runs 252 um past the header
to (345.8, 51.8) um. It is the path from ``u_merge.u_local.store[0][23]``
to ``scan_out[42]``.

* After placement, the net was short: ``wire6693`` (``BUFx4f``, LVT) drove
  ``wire6692``, 27 um away, the first of six repeaters.
* In the clock tree stage, setup repair (``repair_timing``, "Removed 23
  buffers") took five of them out and made ``wire6693`` a ``BUFx12`` in SLVT
  that drives the whole 252 um.
* On the placement estimate the load then had 430.0 ps of slew, with 43.8 fF
  of wire. A global route of that tree-stage database, estimated with
  ``-global_routing``, gave 189.5 ps, with 44.4 fF of wire. The repair after
  global routing (``repair_design``, "Found 242 slew violations") therefore
  left this net.
* Extraction gave 6.48 kOhm and 42.7 fF, and sign-off 414.3 ps of slew.

The threshold-swap ECO cannot speed up a driver that is already SLVT.

Fixes
-----

Both fixes are in ``flow/scripts/top_cts.tcl``, the top's own clock tree
hook, so that neither changes the partitions' stage stamps.

* **Lift single registers** (fb525b3). After the branch balance,
  ``top_lift_registers`` puts a ``BUFx2`` ahead of the clock pin of every
  register that lies more than 25 ps ahead of the median arrival at the slow
  corner. The buffer sits beside the register and gives it a clock net of
  its own. The step repeats while any register stays that far ahead, for at
  most six rounds.
* **Slew repair after the tree's timing repair** (fb525b3, with the timing
  update of ec2a099). ``repair_design`` runs again, with the flow's margins,
  on the placement estimate, after ``post_cts.tcl``'s setup and hold repair.
  The first run of fb525b3 stopped at the report after this repair, since
  that report read clock arrivals before timing was updated. ec2a099 updates
  timing first.

The clock tree stage of ec2a099 was run in a scratch work area, at 4
threads. It started from the top placement of ec2a099's first start, whose
placement inputs equal f613c15's. It gives:

.. code-block:: text

   top_lift: median 359.0 ps at the slow corner, registers earlier than 334.0 ps are lifted
   top_lift: round 1, scan_tail_q\[1\]$_DFF_P_/CLK at 315.3 ps gets clk_lift_1_0
   top_lift: round 1, scan_tail_q\[3\]$_DFF_P_/CLK at 332.7 ps gets clk_lift_1_1
   top_lift: 2 buffers ahead of single registers
   leaf_balance: lifted    4344 registers, 337.3 to 374.8 ps, 3rd to 97th percentile 349.3 to 370.1 ps,
                 mean 359.4 ps at the slow corner
   repair_design -verbose -cap_margin 20 -slew_margin 30
   [INFO RSZ-0034] Found 74 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 10 nets.

Before the lift, the registers lay from 315.3 to 393.6 ps. The new repair
split ``net6692`` at (233.0, 101.5) um with ``wire9660`` (``BUFx16f``,
RVT).

A repeater ECO that was left out
--------------------------------

A sixth ECO step, ``eco/sbr_router/5_slew_repeaters.tcl`` (commit ec2a099),
was written to split any net still over the slew limit whose driver is
already SLVT. It puts a repeater at the middle of the net's route, takes the
fillers out, and routes the changed nets incrementally (global route
``-start_incremental`` and ``-end_incremental``, guides cleared on every
other net, then ``detailed_route``). After the route it places the fillers
again.

It was run on the edfd8f2 top after its four ECO steps (8 threads). It
placed ``eco_slew_repeater_1`` (``BUFx12f``, SLVT) at (267.5, 102.1) um, and
incremental global routing gave both halves their guides (9 and 10).

The detailed router reloads the whole die, and it did not converge. After
iteration 0 it found 364 violations: 199 metal spacing (121 on M1, 67 on
M2, 11 on M3), 93 end-of-line keep-out, 46 shorts, 19 end-of-line and 7
rechecks. The counts went on as follows:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations
   * - 1 to 16
     - 168 (121 M1 and 47 M2 metal spacing)
   * - 17 to 24
     - 67
   * - 25 to 32
     - 286, then 217
   * - 33, 34
     - 545, 540
   * - 35
     - stopped by hand

The flow's own detailed route of the same top ended with 0 violations.

* An earlier trial on the same database left the fillers in place, and its
  first iterations gave the same counts (364, then 168).
* So the fillers are not the cause. Which shapes the router sees in
  conflict after reloading a routed database was not found, since its
  report is written only at the end.
* Stopping the route after a few iterations would not have helped, as none
  was clean.

The step was taken out of the chain (f613c15) rather than left to add
hours to a run and then keep its input. The slew miss that it was written
for is now prevented in the clock tree stage.

What this record does not show
------------------------------

* The figures of the tree stage above are the flow's placement estimate,
  not sign-off. The routed and signed-off result is in
  runs/clean_run_f613c15.rst.
* Only the top's clock tree stage was tried in the scratch work area.
  Global and detailed routing ran only in the clean run.
