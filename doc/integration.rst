Integration notes
=================

The router is delivered as one hardened block, ``sbr_router``, with its
four bank partitions (``u_bank0`` to ``u_bank3``, module ``sbr_bank``) and
its header partition (``u_header``, module ``sbr_header``) already placed
inside it. You place it as a macro of the user-plane pipeline, once for each
of the chip's eight routers. The Interface page gives the ports and their
behaviour.

The block is signed off on the build of commit 5971e8d
(runs/top_tree_balance.rst), in which ``make signoff`` from a clean clone
ended with SIGNOFF PASS at ``sbr_bank``, ``sbr_header`` and ``sbr_router``
and every project check passing. It is the signed-off layout that carries
the memory test handshake of the Interface page, section Memory test.
Release 1.0 (commit faf5a93, runs/release_1_0.rst) predates that mend. Every figure here names the run that it comes
from; figures without a name are from that run. Run ``make handoff`` again
on a new build to renew the views, the budgets and the memory test log.

Views
-----

``make handoff`` collects the views of every level into
``build/handoff/NAME/`` once ``make signoff`` has built and signed off the
levels. It fails when a view is missing, empty or older than the level's
final database, and when a budget file or the memory test log is older than
the netlists and parasitics that it was made from. Copies keep the date of
their source.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - layout, the flow's ``6_final.gds`` (of the ``eco`` variant for a level
       with ECO scripts)
   * - ``NAME.lef``
     - abstract for placement and routing at the next level up
   * - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typ.lib``
     - timing model of each corner, each written in a session with that
       corner alone loaded and from the SDC without ``set_driving_cell``
   * - ``NAME.v``
     - final netlist with the scan chains stitched
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics of each corner, extracted by sign-off from the final
       database. ASAP7 has one set of extraction rules, so the three files
       are the same
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_mbist.sdc``
     - constraints of each mode as sign-off read them at the slow corner, in
       ns
   * - ``NAME_budget_func.sdc``, ``NAME_budget_shift.sdc``,
       ``NAME_budget_mbist.sdc`` (partitions)
     - port budgets of each mode from the top's flat timing (below)
   * - ``port_budgets.txt`` (top)
     - the budget table of every partition port group, mode and corner
   * - ``mbist_gatesim.log`` (top)
     - the memory test simulated on the final netlists of every level
   * - ``manifest.txt``
     - size, sha256 and commit of every file above

The netlist and the SPEF files come from the same sign-off extraction, so
their net and instance names agree. Use them together for flat timing. The
partitions' LEF and Liberty are the ones that ``make views`` writes for the
top's own flow. ``make views-sbr_router`` writes those of the top in the same
way, and keeps them while they are newer than the top's final database.

The manifest names, for each view, the commit of the layout that it comes
from. That is the newest commit, no later than the final database, whose
flow inputs give the level's stage stamps (below), with the stage lists of
either this checkout or that commit's own makefiles. When a level's stamps
were written after its layout, as they are while the level is being
rebuilt, its commit is given as unknown with that reason. A generated file
names its own commit in its first lines. A commit marked ``+`` had local
changes when the file was written.

Rebuilding and signing off
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds every level to GDS and signs it off. It runs
outside CI and takes hours, so start it in the background and read
``make -n signoff`` to see the whole chain. It runs these steps in order:

#. ``sbr_bank`` and then ``sbr_header`` through the flow to GDS, each
   followed by its ECO scripts, if any,
#. ``make views`` on the final partitions, ``make port-tables`` for their
   port register latencies, then ``sbr_router`` from its floorplan to GDS
   and its ECO scripts,
#. ``signoff run`` on each level in the order ``sbr_bank``, ``sbr_header``,
   ``sbr_router``, each into ``build/signoff/NAME/``,
#. the project's own checks: the scan shift simulation of every level's final
   netlist, the four-state check, flat timing, the port register skew at
   every partition boundary and the sum of the static drop.

A failed build step stops the run. The sign-off runs and the checks go on
after a failure, so that one run lists every miss. Each step leaves its log
and its result in ``build/signoff/results/``, and the last line says
``SIGNOFF PASS`` only when every level has that verdict and every check
passed. Otherwise the run fails. Then run ``make handoff``. It times the
block flat again for the budgets (``make port-budgets``, six sessions of a
few minutes each) and simulates the memory test (``make mbist-gatesim``,
about 4 minutes to build), each only when its inputs are newer than its
results.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - port register skew (``make port-skew``)
     - at the slow and the fast corner, every register that launches or
       captures a path through a partition's pins, on either side of the
       boundary, has its clock within 30 ps of the mean of that boundary
   * - static drop sum (``make ir-sum``)
     - on each rail, the top's drop plus the worst partition's drop is at
       most 3% of the supply

The port register skew check takes the partition side as the arrival at the
partition's ``clk`` pin in the top plus each port register's latency in the
partition's own database. Its tables are written to ``build/port_skew/``,
and the top's clock feeds are balanced on the same tables.

A stage is rebuilt when the content of its inputs changes, not only their
dates. Each stage keeps a hash of its input files in
``build/flow/NAME/stamps/``, and a stage whose hash differs is cleaned before
the flow runs, so that ORFS rebuilds it and every later stage. The RTL, the
design file, ``config.mk`` and the SDC belong to synthesis. The floorplan,
power grid and scan swap scripts belong to the floorplan, the scan stitch to
placement, and the clock tree hooks to the clock tree stage. A level without
stamps is rebuilt from synthesis. Synthesis hashes the design file's
list of sources, not the whole file, so a new bench run rebuilds nothing.

An ECO is a set of Tcl scripts in ``eco/NAME/``, which run in name order on
the routed database. Each is read in an openroad session of the flow with
``ECO_INPUT_ODB`` and ``ECO_OUTPUT_ODB`` set. The last result is reported and
streamed out as the flow variant ``eco``. A level with ECO scripts names
that variant's files in its ``signoff/NAME.toml``. Both partitions have one
ECO script, which renames the inner nets that the port buffers leave with a
port's name (``flow/scripts/eco_port_nets.tcl``).

Pins and placement
------------------

The block is 472.392 x 293.49 um. All 1,113 signal pins lie on the south
edge, on M5, 0.024 um wide and 0.24 um deep, in the order below from west to
east, each bus in ascending bit order. Put the SDAP/QoS neighbor, the
cipher-and-transport neighbor and the transport neighbor's feedback output
south of the block in that order, and the test controller south of its
east end.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - x from the block origin (um)
   * - ingress
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_last``, ``in_empty``,
       ``in_bearer``, ``in_length``
     - 290
     - 4.332 to 125.580
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - 125.916, 126.300
   * - MN egress
     - ``mn_valid``, ``mn_ready``, ``mn_data``, ``mn_last``, ``mn_empty``,
       ``mn_bearer``, ``mn_count``, ``mn_offset``
     - 313
     - 132.060 to 236.076
   * - SN egress
     - ``sn_*``, as MN
     - 313
     - 236.412 to 340.428
   * - feedback
     - ``fb_valid``, ``fb_ready``, ``fb_data``
     - 66
     - 345.948 to 387.036
   * - test
     - ``tck``, ``trst_n``, ``mbist_start``, ``mbist_done``, ``mbist_fail``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 129
     - 387.564 to 467.964

The positions are those of the current layout's LEF. The pin order is fixed
by the floorplan script and checked by ``scripts/check_floorplan.py``, and a
new layout keeps it. Each ``mn_*`` and ``sn_*`` pin stands at the x position
of the header partition's own pin of the same name, so the egress wires run
straight down to the edge.

The block routes its signals on M1 to M7 and carries power on M8 and M9.
Route no chip signal over the block below M8.

Partition placement
~~~~~~~~~~~~~~~~~~~

The partitions are placed in R0 with their origins on a 0.192 um grid, so
that their M5 and M6 pins fall on the top's tracks. Every partition pin is on
M5, except the header's payload port on M6.

.. list-table::
   :header-rows: 1

   * - instance
     - outline (um)
     - origin in the block (um)
     - pins
   * - ``u_bank0`` to ``u_bank3``
     - 108.378 x 165.24
     - (2.304, 125.952), (122.112, 125.952), (241.92, 125.952),
       (361.728, 125.952)
     - 448, all on the south edge
   * - ``u_header``
     - 214.866 x 93.96
     - (128.832, 5.376)
     - 209 north, 264 west, 626 south

.. list-table::
   :header-rows: 1

   * - partition
     - edge
     - ports, west to east or south to north
     - span from the partition origin (um)
   * - ``sbr_bank``
     - south
     - ``req_*``, ``rsp_*`` (with ``clk`` and ``rst_n`` at 53.7 and 53.9),
       ``fbq_*``, ``bist_*``, ``part_up``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 3.180 to 105.180
   * - ``sbr_header``
     - north
     - ``desc_*``
     - 20.028 to 101.196
   * -
     - north
     - ``clk``, ``rst_n``, ``part_up``, ``bist_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 143.580 to 194.172
   * -
     - west
     - ``pay_*`` on M6
     - 3.216 to 90.704
   * -
     - south
     - ``mn_*``, then ``sn_*``
     - 3.228 to 211.596

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
   * - func
     - 1.0 GHz
     - 50 MHz, asynchronous to ``clk``
     - 0
     - 0
   * - shift
     - 200 MHz at most
     - the same clock as ``clk``
     - 1
     - 1 while shifting, 0 for a capture pulse
   * - mbist
     - 1.0 GHz
     - 50 MHz, asynchronous to ``clk``
     - 0
     - 0

In func and mbist, ``tck`` clocks only the test-clock interface of the top,
which captures ``mbist_start`` and drives ``mbist_done`` and
``mbist_fail``. In shift and capture the tester drives ``clk`` and ``tck``
from one clock of its own and pulses both pins together. How the tester does
that and how the two trees meet is in the Scan page, section Test clocks.

The ``clk`` trees are built so that the registers on both sides of each
partition boundary see one edge (the port register check, 30 ps from each
boundary's mean at SS and FF). The tree builder's tree at the top is
followed by a balance of its branches: early branches get ``BUFx2`` delays
until every top register lies within about one buffer of the 97th percentile
of their arrivals. Each partition gives its early port registers one such
buffer at their leaf buffers. The top then feeds each partition's ``clk`` pin
through a buffered trunk of its own, delays its whole register tree behind
the latest-fed partition, and trims each trunk to its boundary's mean, at
the tree stage, after global routing and in the route ECO. The ``tck`` tree
is delayed to the ``clk`` registers for shift. How these trials went is in
runs/clock_balance.rst.

Every port budget of the block counts from the mean clock arrival at the
block's registers, not from the ``clk`` pin. At the slow corner that mean
is 448 ps (early) to 521 ps (late) after the ``clk`` pin in the current
layout, from the flat timing of ``make port-budgets``. The block's Liberty
carries it in its arcs, so time the block with its Liberty or flat, and
balance your tree to the neighbors with that latency in mind.

Resets
------

Both resets are active low. They are asserted at any time and released
through a two-flop synchronizer inside the block, so you need no timing on
them at the chip beyond a clean level. The block bounds the path from each
reset pin to its synchronizer at one core period.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every pipeline, queue and counter, the configured bearers and valid
       peers, and the core side of the memory test
   * - ``trst_n``
     - 4 ``tck`` cycles
     - the ``tck`` side of the memory test, and ``mbist_done`` and
       ``mbist_fail``

``in_ready`` and ``fb_ready`` are low from the second ``clk`` edge after
``rst_n`` falls until every partition is out of reset, so a transfer offered
in the first two cycles may be lost. When you assert both resets together,
release ``rst_n`` no earlier than ``trst_n``. At power-up, hold ``trst_n`` low
for at least 4 ``tck`` cycles with ``tck`` running, and release ``rst_n`` no
earlier, because the ``tck`` side otherwise keeps a random march request.
``tck`` may stop in functional use after that. The Interface page, section
Resets, gives what each reset alone does.

Power
-----

The block carries its own M8 and M9 mesh and takes its supply from the
chip's bumps above it. VDD bumps stand on a 50 um square grid at
(25 + 50i, 25 + 50j) um from the block origin, and VSS bumps 25 um further
in x and in y. Each bump is modelled as points spread over a 16 um pad on
the M9 strap under it. The block's supply pins are its M9 straps, which
run the height of the block, from y = 2.151 to 291.339 um.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch, position (um)
   * - M9, supply pins
     - 1.6
     - 50, VDD at x = 25 + 50i and VSS at x = 50 + 50i, under the bump
       columns
   * - M8
     - 1.6
     - 6.25, so that every pad covers its own M8 straps
   * - M7
     - 0.544
     - 2.7

Take the strap positions from the handed-off LEF of the build that you
integrate, and place each router's bumps on them.

The static drop limit of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured, VDD and VSS
     - run
   * - ``sbr_router`` (top)
     - 2.5%
     - 1.86%, 1.94%
     - "Top closure run 2", sign-off ``ir`` fed at the 54 VDD and 45 VSS
       bumps inside the core
   * - ``sbr_bank``
     - 0.5%
     - 0.43%, 0.46%
     - "Partition rebuild"
   * - ``sbr_header``
     - 0.5%
     - 0.41%, 0.48%
     - "Header partition rebuild", "In use"
   * - sum (``make ir-sum``)
     - 3%
     - 2.29%, 2.43%
     - the layouts above

The SRAMs are counted at 3 mW (128x64 and the register file), 5 mW
(64x256) and 6 mW (256x128), which are estimates, so every drop figure is
an estimate too. Your chip's own drop from the bumps outward comes on top of
the block's 3%.

Port timing
-----------

Every interface is registered inside the block, so no combinational path
runs from an input to an output. Each delay below is the time outside the
block, counted from the block's mean register clock arrival. Minimum delays
are 0, so data must not change before that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block (func, mbist)
     - shift
   * - ``in_*`` inputs
     - ``clk``
     - 400 ps input delay
     - 40% of the period
   * - ``in_ready``
     - ``clk``
     - 450 ps output delay
     - 45% of the period
   * - ``mn_*``, ``sn_*`` outputs
     - ``clk``
     - 450 ps output delay
     - 45% of the period
   * - ``mn_ready``, ``sn_ready``
     - ``clk``
     - 400 ps input delay
     - 40% of the period
   * - ``fb_valid``, ``fb_data``
     - ``clk``
     - 500 ps input delay
     - 40% of the period
   * - ``fb_ready``
     - ``clk``
     - 450 ps output delay
     - 45% of the period
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_out``
     - ``clk``
     - 45% of the period
     - 45% of the period
   * - ``mbist_start``
     - ``tck``
     - 40% of the ``tck`` period (8 ns)
     - 40% of the period
   * - ``mbist_done``, ``mbist_fail``
     - ``tck``
     - 45% of the ``tck`` period (9 ns)
     - 45% of the period

Partition budgets
~~~~~~~~~~~~~~~~~

Each partition port group has one budget: the time left outside the
partition, counted from the partition's mean ``clk`` arrival at its
registers, as a maximum and a minimum in func and mbist and again in shift.
The budgets are one table, ``flow/sdc/port_budgets.tsv``, and both levels
are held to it:

* each partition's SDC sets its input and output delays from the table in
  every mode (``flow/sdc/port_budgets.tcl``), so the partition is built and
  signed off against it;
* the top's flow times every partition pin against the table besides the
  partition's view (``flow/sdc/top_budgets.tcl``), so its repair keeps its
  part of each boundary path within the budget;
* ``make signoff`` measures what each pin gets in the block on flat timing
  and fails when a group of any mode is over its budget (the budget check,
  below).

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - func and mbist, max / min (ps)
     - shift, max / min (ps)
   * - both
     - every port not listed below
     - 650 / 0
     - 2,500 / 0
   * - ``sbr_bank``
     - feedback-queue outputs (``fbq_ready``)
     - 655 / -5
     - 2,500 / -5
   * - ``sbr_bank``
     - request outputs (``req_ready``)
     - 700 / 0
     - 2,500 / 0
   * - ``sbr_bank``
     - response outputs (``rsp_valid``, ``rsp_data``)
     - 650 / -15
     - 2,500 / -15
   * - ``sbr_bank``
     - ``rsp_ready``
     - 450 / 0
     - 2,500 / 0
   * - ``sbr_bank``
     - ``scan_in``
     - not timed (710 / 0 in the flow)
     - 2,500 / 0
   * - ``sbr_bank``
     - ``scan_out``
     - 650 / -30
     - 2,500 / -30
   * - both
     - ``test_mode``, ``scan_en``
     - held by case analysis
     - 3,000 / 0
   * - ``sbr_header``
     - descriptor outputs (``desc_ready``)
     - 735 / 0
     - 2,500 / 0
   * - ``sbr_header``
     - payload outputs (``pay_ready``)
     - 695 / 0
     - 2,500 / 0

With 650 ps outside, a port has 350 ps inside for its register and port
buffer, less 30 ps of clock uncertainty. The groups that take more outside
are ready outputs, which the top uses as the load enables of wide
registers. ``rsp_ready`` is the one input with less outside: it enables the
clock gate of the bank's 179 response send registers, and with 650 ps
outside the flow delayed that gate's clock, which pulled those port
registers 30 to 35 ps away from the bank's other port registers. The top
drives ``rsp_ready`` from a register of its own. In shift every port has
half the 5,000 ps period outside. The test controls have 3,000 ps, from the
tester's timing of ``test_mode`` and ``scan_en`` (the DFT notes, section
"Test clocks"): 2,000 ps to the block's pins and 1,000 ps to the
partitions' pins, which leaves a partition 1,970 ps for its own ``scan_en``
tree.

In func and mbist, ``scan_en`` is held low, so every scan flop takes its D
input and no SI pin is selected. The kit's scan flop timing views check SI
against the clock whatever SE is, so the chain hops and the partitions'
scan inputs would be timed as data paths at 1 GHz. The constraints of every
level therefore disable the SI checks in these modes, and only after two
checks in the SDC pass: every scan flop's SE is 0 by the mode's case
analysis, and a partition's scan inputs reach nothing but SI pins through
buffers and inverters. The top leaves the partitions' scan inputs untimed
in these modes on that proof. Shift times every scan path in full, and the
flow times them at the shift period.

What the top gives and takes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first release's hand-off (runs/release_1_0.rst) found 8 of 80 group
budgets over the partitions' constraints of the time, all of them the
bank's, with positive flat slack on each. Each was decided at its cause.
The causes below were read on the flat path of each group's worst pin in
the first full build of the table (runs/release_1_0_1.rst, layouts of
4b21b3e, ``BUDGET_PATH_PINS`` in ``scripts/port_budgets.tcl``); the figures
of that build are in the last column.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0
     - cause, read on the flat path
     - decision
     - build of 4b21b3e
   * - request outputs, func and mbist
     - 685.8 ps used, 665 allowed
     - data wire and clock arrival. ``u_bank3/req_ready`` at SS: the bank's
       register and port buffer leave the pin 162 ps after the register's
       clock. Outside, the spine wire with four repeaters takes 238 ps, the
       request logic 185 ps and the load enable of the wide
       ``u_dispatch.req_data`` register (fanouts of 52 and 55) 210 ps, and
       the capture register is clocked 75 ps before the top's mean
     - the bank takes less. Its ``req_ready`` leaves a register beside the
       pin and needs about 100 ps of its 300 ps inside, so the table gives
       700 ps outside
     - 665.1 ps used of 700; flat setup +62.5 ps
   * - scan inputs, func and mbist
     - 728.8 ps used, 710 allowed
     - no data path: the SI checks of the kit's scan flops were timed with
       SE held low
     - the SI checks are disabled in these modes on the proof above; shift
       times the path in 2,500 ps outside
     - no timed path in func and mbist; in shift 707.8 ps used of 2,500,
       but -11.5 ps of flat hold at FF (below)
   * - scan outputs, func, mbist and shift
     - -20.6 ps used early, -15 allowed
     - clock arrival: the chain's tail register at the top takes the
       bank's ``scan_out`` close to the pin with a clock later than the
       bank's mean
     - the bank takes the hold: -30 ps minimum. Its flow adds delay at the
       ports where its own hold repair needs it
     - 57.0 ps used early (``u_bank2/scan_out[3]`` at FF), against -30; the
       top's tail register ``scan_tail_q[19]`` is clocked 40 ps after the
       top's mean and the top's repair put a hold buffer on its side
   * - test controls, shift
     - 2,689 ps used, 2,500 allowed
     - a protocol budget: the tester's 2,000 ps to the block's pins, then
       the top's ``scan_en`` port and its buffer tree to five partitions
       (five levels, fanouts of 4 to 17)
     - the protocol budget above: 3,000 ps outside, of which the top takes
       up to 1,000
     - 2,474.3 ps used (``u_bank1/scan_en`` at SS: 2,000 ps tester and
       474 ps of the top's tree), against 3,000

Within budget, but not met flat: in the same build, the shift hop from the
top's head register ``scan_head_q[16]`` into ``u_bank2/scan_in[0]`` misses
hold by 11.5 ps at FF in flat timing, while the group is within its
budget (6.6 ps early against 0) and the bank alone meets the hop with
+6.7 ps at 0 ps outside (its first flop of that chain is clocked 41 ps
after the bank's mean). The data reaches the pin at the same time in every
reading; the capture differs. Counted from the bank's ``clk`` pin, the
capture flop is clocked 173.9 ps later in the bank's own reading (its SDC
drives ``clk`` from a BUFx4, a 26 ps edge), 187.6 ps later flat (the top's
last feed buffer stands 77 um from the pin and gives a 117 ps edge at FF),
and about 164 ps later in the bank's fast view, whose hold time at the pin
is 108.6 ps, a scalar written with an ideal edge at ``clk``. The top's
sign-off reads the hop through the view with +11.8 ps of hold, 23.3 ps
better than flat. Flat timing
now times shift as well (``make flat-timing``), so this miss fails ``make
signoff``; it is an open item in the README.

The top's flow reads the table in its own constraints. Every partition pin
gets an output delay (inputs) or an input delay (outputs) from its row,
counted from the top's mean register, so the placement, clock tree and
global route repairs see the budget as well as the view's arc. The top's
mean stands for the partition's mean there, because the clock feeds align
each partition's port registers with the top's (the port register check,
30 ps). The route ECO times the sign-off modes alone, because its swap
rounds stop at a miss that swaps cannot mend; the budget check reads the
result.

The budget check
^^^^^^^^^^^^^^^^

``make port-budget-check`` (a step of ``make signoff``) times the block
flat from every level's sign-off netlist and parasitics, in each mode at
the slow and the fast corner (``scripts/port_budgets.tcl``), and takes for
each pin the time used outside the partition as the partition's own check
counts it. For an input that is the latest arrival at the partition's
first cell after the partition's late mean clock arrival, and the earliest
arrival after its early mean. For an output it is what the required time at
the partition's driving cell leaves of the cycle, counted from the early
mean for setup and from the late mean for hold, with the clock uncertainty
taken off as the partition's check takes it. The wire between the pin and
that cell counts as outside. ``scripts/port_budgets.py`` takes the worst pin
of each group over every copy of the partition, holds it against the table
and writes ``port_budgets.txt`` and one budget SDC per partition and mode.
Its last line is ``PORT BUDGETS PASS`` or ``PORT BUDGETS FAIL``, and a group
with no timed path in a mode is listed as such. CI runs it on generated
test tables, where it must pass, and on a copy of the table with the bank's
request outputs 20 ps tighter, where it must fail.

A group can be within its time and still miss flat, because a budget gives
no transition. A partition's view gives each input one setup and hold time
whatever its edge, so a slow edge at the pin is seen only by flat timing.
The top keeps the edges at partition pins within 320 ps for this reason.

Test
----

The SDC of each mode holds its case analysis on ``test_mode`` and
``scan_en``.

Scan
~~~~

The block has 48 scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. Bank ``k`` holds chains ``8k`` to ``8k + 7`` and the header
partition 32 to 39, each with one top register at either end. Chains 40 to
47 hold the top's own flops, and the one that takes the 35 ``tck`` flops has
a lockup latch between them and its ``clk`` flops.

.. list-table::
   :header-rows: 1

   * - chains
     - length in the current layout
   * - 0 to 31
     - 746 or 747
   * - 32 to 39
     - 1,394
   * - 40 to 47
     - 527 or 528, chain 47 with the ``tck`` flops at its end

In the next top layout the register at either end of a partition chain is a
plain register of the top's RTL, the ``tck`` flops lead their chain, so every
chain ends on a ``clk`` flop, and the top's own chains grow to 537 or 538
flops. The Scan page gives that structure and the test clocks.

To shift, hold ``test_mode`` and ``scan_en`` high and pulse ``clk`` and
``tck`` together at 200 MHz at most for the longest chain's length. Every
scan flop inverts, so the bit at ``scan_out[i]`` is the bit shifted in L
cycles earlier, inverted when the chain's length L is odd. ``make
scan-shift-sbr_router`` flushes every chain of the final netlist, and passed
on the current layout (39,247 flops).

Memory test
~~~~~~~~~~~

Hold ``rst_n`` and ``trst_n`` high, set ``test_mode`` and ``scan_en`` low and
run ``clk`` at 1 GHz and ``tck`` at 50 MHz. Raise ``mbist_start`` on ``tck``
and hold it until ``mbist_done`` rises. The march then runs on all 27
instances at the core clock, and ``mbist_done`` rises with ``mbist_fail``
valid. Read the flags, then lower ``mbist_start``, and ``mbist_done`` falls.
During the march ``in_ready`` and ``fb_ready`` are low and the functional
logic is held in reset, and afterwards no bearer is configured and no peer is
valid. Run the test before you configure the block. Bit ``6k + m`` of
``mbist_fail`` is memory ``m`` of bank ``k`` (``ctx_a``, ``ctx_b``,
``win_mn``, ``win_sn``, ``bmp_0``, ``bmp_1``) and bits 24 to 26 are the
header's ``peer``, ``pay_lo`` and ``pay_hi``. The Interface page, section
Memory test, gives the cases in which the start falls early.

``make mbist-gatesim`` runs the testbench's memory test runs on the final
netlists of all three levels together (``scripts/mbist_gatesim.py``). It
takes each netlist as sign-off's gate simulation flattened it, with the kit
cells from Liberty and no delays, and the memories as the testbench's
models. It prints every instance's flag when ``mbist_done`` rises, and
counts ``clk`` cycles from the rise of ``mbist_start`` to that of
``mbist_done``, so the count includes both synchronizers and the ``tck``
edges. On the current layouts it gave:

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` cycles from the start to done
     - ``mbist_fail``
     - result
   * - clean march
     - 2,659
     - 0000000
     - pass
   * - stuck-at faults in ``u_bank0.u_ctx_a``, ``u_bank1.u_win_mn``,
       ``u_bank2.u_bmp_1``, ``u_header.u_pay_lo``
     - 2,659
     - 2020101, exactly those four
     - pass
   * - coupling faults in ``u_bank3.u_ctx_b``, ``u_bank2.u_win_sn``,
       ``u_bank1.u_bmp_0``, ``u_header.u_peer``, ``u_header.u_pay_hi``
     - 2,659
     - 5088400, exactly those five
     - pass

The limit is 20,000 cycles. Both fault runs plant a fault in every memory
type. The simulation has no delays, so it shows the function of the
netlists and not their timing, which sign-off checks in the mbist mode.

What you must time at the chip
------------------------------

* Every block port against the neighbor's pin, at the slow corner for setup
  and at the slow and fast corners for hold, with the delays of the Port
  timing section. Use the block's Liberty of each corner, or its netlist and
  SPEF flat with those of the partitions.
* The transition at every block input. Like the partitions' views, the
  block's Liberty gives each input one setup and hold time whatever its
  transition, and was written for a BUFx2 driving the pin, so a slow edge
  at the pin is not seen by it (Partition budgets above). Drive each input
  as sharply as that, or time the block flat.
* ``clk`` to the block with the insertion delay that its Liberty gives, and
  the skew between the router and each neighbor that those budgets allow.
* ``tck`` as a clock asynchronous to ``clk`` in func and mbist. The block
  synchronizes its own crossings, and no chip path may run between the two
  clocks through the block's pins. In shift, ``clk`` and ``tck`` are one
  clock.
* ``mbist_start``, ``mbist_done`` and ``mbist_fail`` on ``tck``, and the scan
  ports, ``test_mode`` and ``scan_en`` on the shift clock.
* ``rst_n`` and ``trst_n`` need only a clean level. ``test_mode`` is static
  in every mode.

Known weak points
-----------------

The figures below are from the build of 5971e8d unless a row names another
run. The points are where its margins are thin or its flow is weak.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top setup margin
     - +13.7 ps at SS on ``scan_out[42]`` in sign-off (+0.5 ps in
       release 1.0); hold +3.9 ps at FF from ``u_merge``'s return to its
       wait registers, in sign-off and in flat timing
     - the top's func ECO reached them with threshold swaps from -62.0 ps
       in its own reading (runs/release_1_0.rst). ``scan_out[40]`` is the
       output of a scan chain whose last register sits mid-die; in func its
       value has no use, but it is timed as a port
   * - flat timing across the levels
     - passes: SS setup +14.1 ps, FF hold +3.9 ps; the shift hop into
       ``u_bank2/scan_in[0]`` +21.4 ps at FF
     - the partitions' views read their clock-to-output arcs up to 4.4%
       faster than flat timing (the feeds bring the clock to the partition
       pin with up to 75 ps of slew at SS, and the views assume a sharp
       edge). The top's own flow times the partitions' arcs with a late
       derate of 1.10 (runs/boundary_feeds.rst). A chip that times the
       block through the views should leave the same margin on paths from
       the partitions' outputs.
   * - port register skew (own check, 30 ps per boundary, partition and top
       registers together)
     - passes on 10 of 10 boundary corners, worst ``u_bank1`` 29.2 ps at FF
       and ``u_header`` 27.8 ps at SS. Sign-off's own port skew (50 ps
       allowed) reads 26.9 ps
     - the feed trim aims at the check's best lateness with the check's own
       reading of the clock (runs/boundary_feeds.rst); the header's band at
       SS is a few ps wide
   * - port budgets
     - release 1.0 had 8 of 80 groups over the partitions' constraints;
       the budget table now holds each at its cause (above). On the first
       full build of the table (layouts of 4b21b3e) every timed group is
       within it
     - a group within its budget can still miss flat: the budgets count
       from a partition's mean register, and the views' times at the pins
       assume a sharp clock edge (next row)
   * - partitions' views at their inputs
     - in the build of 4b21b3e the bank's fast view read the shift hop
       into ``u_bank2/scan_in[0]`` with +11.8 ps of hold, flat timing with
       -11.5 ps
     - the views' setup and hold times at input pins are scalars written
       with an ideal edge at ``clk``, while the top's feed gave the pin a
       117 ps edge at FF there (from 4ced6d1 the feed's last buffer stands
       at the pin). And ``write_timing_model`` takes the capture clock of a
       hold time with the early derate: the bank's fast view holds
       ``scan_in[0]`` for 101.3 ps, where the bank's own timing needs
       120.0 ps (capture flop 173.3 ps after ``clk`` with the late derate,
       5.3 ps library hold, 58.6 ps of data path); with the capture clock at
       173.3 * 0.95 / 1.05 ps the view's figure is met within 2 ps. So a
       view under-reads each input's hold by about a tenth of the capture
       clock's latency. The top's tree repair and its func and shift ECO
       swaps time the partitions' timing checks with an early derate of 1.20
       (``flow/scripts/top_margin.tcl``), which lifts that pin's 101.3 ps to
       121.6 ps; sign-off and flat
       timing read the constraints alone. The block's own views are written
       the same way, so a chip that times the block through them should
       leave that margin at its inputs' hold or time the block flat
   * - partition clock feeds across corners
     - after the routed trim of the clean run of faf5a93 each feed lay
       within 8.0 ps of its best lateness at SS and 14.0 ps at FF
       (``u_bank3`` at FF the furthest); see the port register skew row
     - the feeds' wires scale less from FF to SS than the partitions' trees,
       so one trim cannot close both corners; the trim aims at the worst
       register rather than at the mean
   * - ``tck`` against ``clk``
     - ``tck`` registers 7.9 ps after the ``clk`` registers at SS and
       25.9 ps ahead at FF (sign-off's mean arrivals in shift)
     - the delay buffers of the ``tck`` root scale differently from the
       ``clk`` tree; shift hold is met at every corner in sign-off
