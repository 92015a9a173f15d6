Integration notes
=================

The router is delivered as one hardened block, ``sbr_router``, with its two
partition types already placed inside it. You connect it as a macro of the
user-plane pipeline. The Interface page gives the ports and their behaviour.

Views
-----

Every level is handed off as the set of views below, which ``make handoff``
collects into ``build/handoff/NAME/`` once ``make signoff`` has built and
signed off the level. The target fails when a view is missing or older than
the level's final database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - layout, the flow's ``6_final.gds``
   * - ``NAME.lef``
     - abstract for placement and routing at the next level up
   * - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typ.lib``
     - timing model of each corner, each written in a session with that
       corner alone loaded and from the SDC without ``set_driving_cell``
   * - ``NAME.v``
     - final netlist with the scan chains stitched
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics of each corner, extracted by sign-off from the final
       database
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_mbist.sdc``
     - constraints of each mode as sign-off read them at the slow corner, in
       ns

The netlist and the SPEF files come from the same sign-off extraction, so
their net and instance names agree. Use them together for flat timing. The
partitions' LEF and Liberty are the ones that ``make views`` writes for the
top's own flow. ``make views-sbr_router`` writes those of the top in the same
way.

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
passed. Otherwise the run fails.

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

Placement and pins
------------------

Every pin is on the south edge, west to east: ingress, ``clk`` and ``rst_n``,
MN egress, SN egress, feedback, test, each bus in ascending bit order. Put the
SDAP/QoS neighbor, the cipher-and-transport neighbor and the transport
neighbor's feedback output south of the block in that order. Signals use M4
to M7. Do not route the chip's signals over the block on M1 to M7.

Power
-----

The block carries its own M8 and M9 mesh and expects the chip's bumps above
it, VDD and VSS each on a 50 um square grid, the VSS grid offset by 25 um in
x and y. The block's share of the static drop limit of 3% is its own
measured drop, which is reported by sign-off at each level. Add the chip's
own drop to it.

Clocks
------

``clk`` must reach the block's clock pin with the insertion delay that its
Liberty gives. ``tck`` is asynchronous to ``clk`` and reaches only the test-clock
interface. In shift mode the chip's test controller drives both ``clk`` and
``tck`` from its 200 MHz shift clock, and the same edge reaches both pins.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``in_*`` inputs
     - 400 ps of input delay
   * - ``mn_*``, ``sn_*`` outputs
     - 450 ps of output delay
   * - ``fb_*`` inputs
     - 500 ps of input delay
   * - ``in_ready``, ``fb_ready`` outputs and ``mn_ready``, ``sn_ready`` inputs
     - as the stream they belong to
   * - test ports
     - 40% of the clock period in, 45% out

Every interface is registered inside the block, so no combinational path
runs from an input to an output.

Reset and test
--------------

Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``trst_n`` for at least 4
``tck`` cycles. The block accepts no transfer until every partition is out of
reset, which ``in_ready`` shows. A memory test clears the configuration, so run
it before the bearers are set up. Case analysis for each test mode is in the
SDC of that mode. Scan chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.
