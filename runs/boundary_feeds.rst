Top: port register skew and flat timing at the bank boundaries
===============================================================

The clean run of commit f613c15 (runs/clean_run_f613c15.rst) gave SIGNOFF
PASS at every level and failed two of the project's own checks: port
register skew on 3 of 10 boundary corners, and flat timing on one path.
This record gives their causes, read from that run's build, and the fixes
of commits edc2dab and dcbcf06. The clean run of dcbcf06 that tried them
is recorded in runs/clean_run_dcbcf06.rst.

The checks' lines
-----------------

From ``make signoff`` on f613c15 (``scripts/port_skew.tcl`` and
``scripts/flat_timing.tcl``):

.. code-block:: text

   port_skew: u_bank0 806 top and 658 partition registers, clk pin 164.8 ps, top mean 354.8 ps,
              arrival 312.7 to 374.1 ps, mean 346.8 ps, spread 61.4 ps, worst 34.1 ps from the mean (budget 30.0): FAIL
   port_skew: u_bank1 ... arrival 318.7 to 373.9 ps, mean 348.7 ps, spread 55.2 ps, worst 30.0 ps from the mean (budget 30.0): FAIL
   port_skew: u_bank0 (SS) ... arrival 493.1 to 550.6 ps, mean 537.2 ps, spread 57.5 ps, worst 44.1 ps from the mean (budget 30.0): FAIL

   flat_timing: worst setup -10.2 ps
   u_feedback.count_report$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1405.76 1415.94 -10.19 (VIOLATED)
   Startpoint: u_bank0/u_fb_port.in_ready$_SDFF_PN0_

The first two are at FF, the third at SS; the flat miss is at SS, in func
and in mbist.

Causes
------

The build of f613c15 was read with scratch sessions: the port skew tables
of each boundary (``build/port_skew``), the top's tree, route and ECO logs,
and an OpenROAD session on the routed top with sign-off's SS parasitics.

**Tail registers at SS.** ``scan_tail_q[1]`` and ``scan_tail_q[3]`` hang on
the fifth-level net of the register tree (runs/top_tail_and_slew.rst). The
tree stage gave each one BUFx2, which took them to 337.3 and 351.3 ps
against a median of 359.0 ps on the placement estimate, within the 25 ps
that it asked. After routing they were 44.1 and 33.8 ps before the common
mean at SS: the registers round them sit one leaf buffer and a leaf net
lower, and the estimate under-reads those leaf nets, so the routed gap is
about twice the estimated one.

**Banks at FF.** The check reads each register's distance from the mean of
the boundary's top and partition registers together. The feeds were set
to equal means: the partition's port register mean equal to the mean of
the top registers on its boundary. The banks' own port registers are not
centred on their mean: at FF they run from 24.4 ps before it
(``u_rsp.entries[211]``) to 16.0 ps after it. Equal means therefore leave
the earliest bank register furthest out. From the tables, with the top
registers held, a bank 11 to 17 ps later at FF would have met the check
(u_bank0 best 21.8 ps with the tail registers left out, u_bank1 20.9 ps).

The feeds could not be set later at FF alone. After the routed trim,
u_bank0's mean was +4.6 ps against its top registers at SS and -13.5 ps at
FF. The register tree is wire-heavy and scales less from FF to SS than the
feeds' buffer chains, and a threshold swap that moves a feed later at FF
moves it about 1.8 times as far at SS.

**Flat miss.** The top's sign-off reads ``u_bank0/fbq_ready`` through the
bank's timing view: 410.1 ps from the clock pin at SS (390.6 ps in the view,
with the constraints' 5% late derate). Flat timing reads the same stretch
as 428.2 ps: the bank's clock reaches ``u_fb_port.in_ready`` 8.8 ps later
than the port table says (the feed brings the clock to the pin with
74.6 ps of slew; the table was written with the pin driven by a BUFx4), and
the register's output stage reads 9 ps slower. The top's sign-off met the
path by +9.3 ps, its worst, and flat timing missed it by 10.2 ps. The
capture register's clock arrival in the flat report, 455.0 ps, is the early
(0.95) derated arrival, not an early register: the port skew table puts it
10.5 ps before the common mean at SS.

Fixes
-----

All four are in the top's tree stage and its ECO, so no partition layout
changed.

1. **Lift until settled** (``top_cts.tcl``, edc2dab). A register that the
   tree stage lifts once is lifted again while it stays more than 5 ps
   before the median (25 ps before the first time). In a scratch tree stage
   on the f613c15 placement both tail registers took a second buffer and
   the earliest register was 346.7 ps against the median of 359.0 ps.

2. **Aim at the check** (``clock_feeds.tcl``, edc2dab). For each boundary
   and corner the feed code now keeps a model of the check: the top
   registers' earliest and latest offsets from their mean (with the 5%
   derate), the partition's from its port table, and their counts. The
   worst distance from the common mean is the largest of four lines in the
   partition's lateness, so it is convex, and a ternary search finds the
   lateness at which it is least. The tree stage balances each feed to that
   lateness instead of zero, averaged over the corners. The global route
   and routed trims cost each boundary and corner by the excess of the
   check's worst over 24 ps, squared and weighted 10, plus a tenth of the
   square of the distance from the best lateness. The logs print the best
   lateness ("aim") and the predicted worst at each step.

3. **Flavors of the delay chains** (``top_cts.tcl``, dcbcf06). A BUFx2
   scales 1.96 times from FF to SS in RVT and 1.69 times in SLVT (Liberty,
   small load). The register tree's root delays are now RVT and the feeds'
   delays SLVT, so that at an equal balance at SS the feeds arrive later at
   FF. With f613c15's six feed delays and seven root delays this is about
   17 ps. The global route of a scratch build at edc2dab, with the root and
   feed delays both LVT, had trimmed u_bank0 to +22.8 ps at SS and -17.2 ps
   at FF, a predicted worst of 33.8 ps at FF.

4. **Output margin** (``clock_feeds.tcl``, ``eco/sbr_router/2_func_swaps.tcl``,
   edc2dab). The top's tree repair and its func ECO time every partition's
   cell arcs with a late derate of 1.10 in place of the constraints' 1.05,
   the 4.4% by which the view under-reads the flat path. The ECO reads the
   constraints through a generated copy that adds the margin after them.
   Sign-off, flat timing and the port checks read the constraints alone.
   The margin is not a timing exception: it adds pessimism only to the
   top's own repair.

What was not tried
------------------

* A buffer at the end of each feed, beside the partition's clock pin, would
  cut the 74.6 ps of slew there and the 8.8 ps by which flat timing reads
  the bank's tree later than its table. It would also replace about 22 ps
  of wire in each feed with cell delay, which scales more from FF to SS,
  and so work against fix 3. It was left out.
* The banks' earliest port register, ``u_rsp.entries[211]``, is 10 ps
  before the next one in the bank at both corners. Only a bank rebuild can
  move it.

Results
-------

In the clean run of dcbcf06 (runs/clean_run_dcbcf06.rst), against the clean run
of f613c15:

.. list-table::
   :header-rows: 1

   * - check
     - f613c15
     - dcbcf06
   * - flat timing, SS setup, worst
     - -10.2 ps (``u_bank0``)
     - +7.4 ps (``u_bank3``); ``u_bank0`` +141.3 ps
   * - flat timing, FF hold, worst boundary
     - +15.8 ps
     - +12.0 ps
   * - port skew at SS, u_bank0 to u_bank3, u_header (ps)
     - 44.1, 25.3, 28.9, 28.0, 27.9
     - 27.6, 27.3, 27.4, 29.8, 33.1
   * - port skew at FF, same order (ps)
     - 34.1, 30.0, 21.3, 23.5, 27.4
     - 24.1, 22.7, 22.2, 26.9, 20.8
   * - boundaries over 30 ps
     - 3 of 10
     - 1 of 10 (``u_header`` at SS)
   * - sign-off port skew (50 ps allowed)
     - 40.8 ps
     - 26.8 ps
   * - top sign-off setup and hold
     - +9.3, +10.6 ps
     - +5.6, +8.0 ps

The tree stage lifted both tail registers twice; they are no longer among
the early registers of any boundary. The routed feed trim predicted every
boundary within 29.2 ps of its mean; the check read the header 6.4 ps
worse than predicted. The cause follows.

The trim's reading of the clock (commit faf5a93)
------------------------------------------------

The trim's extraction is the check's: both set the platform's via
resistance on 8 cut layers and extract with ``rcx_patterns.rules``. The
difference was in the arrival that each reads. ``top_arrival`` took
``::clock_arrival::at_vertex``, which is the midpoint of the early and the
late arrival, and the report scaled it by the constraints' late derate of
1.05. The check reads ``arrival_max_rise``, the late arrival. The early
and late arrivals differ by more than the two derates (0.95 and 1.05),
since they also propagate different slews, so the scaled midpoint
under-reads the late arrival by about 2%, and by more on the long top
register tree than on a short feed.

A scratch OpenROAD session (not in the repository) on the routed top of the clean run of dcbcf06,
with that run's SS parasitics from the check (``sbr_router_slow.spef``)
and the slow Liberty of the check:

.. list-table::
   :header-rows: 1

   * - pin, SS
     - early
     - late (the check)
     - midpoint
     - midpoint x 1.05
   * - ``u_header/clk``
     - 164.5 ps
     - 188.5 ps
     - 176.5 ps
     - 185.3 ps
   * - ``u_bank0/clk``
     - 226.7 ps
     - 261.4 ps
     - 244.1 ps
     - 256.3 ps
   * - ``u_merge.g_bank[3].u_wait.store[0][36]`` (top register)
     - 476.9 ps
     - 555.0 ps
     - 516.0 ps
     - 541.8 ps

So the header's feed read 9.5 ps later against its top registers than the
check found it. Commit faf5a93 makes ``top_arrival`` return the late
arrival at each corner (``::clock_arrival::edges ... max``) and drops the
further derate (``::top_clock_derate`` 1.0), in the tree stage, the global
route trim and the routed trim alike.

Run on the same database and parasitics in the trim's own two-corner
session (``feed_setup`` and ``top_report``), the old and the new reading
against the check's figures from the clean run of dcbcf06:

.. list-table::
   :header-rows: 1

   * - boundary
     - SS: old, new, check (ps)
     - FF: old, new, check (ps)
   * - ``u_bank0``
     - 28.8, 27.6, 27.6
     - 24.7, 24.1, 24.1
   * - ``u_bank1``
     - 23.1, 27.3, 27.3
     - 23.9, 22.7, 22.7
   * - ``u_bank2``
     - 23.2, 27.4, 27.4
     - 24.5, 22.2, 22.2
   * - ``u_bank3``
     - 25.2, 29.8, 29.8
     - 29.2, 26.9, 26.9
   * - ``u_header``
     - 26.7, 33.1, 33.1
     - 18.2, 20.8, 20.8

The new reading gives the check's worst at all 10 boundary corners. The
ECO steps after the trim (threshold swaps for setup and slew) moved no
clock arrival that the check reads: run at SS on the trim's output
database (``eco_1.odb``), the check gave the same figures as on the final
one (FF was not run on it). With the
late reading the header wanted to be about 11 ps later at both corners
(SS: lateness -18.7 ps, aim -7.5 ps; FF: +1.3 ps, aim +12.9 ps), which a
trim can reach by slowing its feed delays. The clean run of faf5a93 is
recorded in runs/release_1_0.rst.
