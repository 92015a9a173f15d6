Integration notes
=================

The router is delivered as one hardened block, ``sbr_router``, with its two
partition types already placed inside it. You connect it as a macro of the
user-plane pipeline. The Interface page gives the ports and their behaviour.

Views
-----

``make signoff`` builds these views for every level under ``build/``, and
``make views`` collects them.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout for the chip's stream-out
   * - LEF
     - abstract for placement and routing at the chip level
   * - Liberty, slow and fast
     - timing model, each written in a session with one corner loaded and
       from an SDC without a driving cell
   * - netlist
     - final Verilog with scan stitched, for gate-level simulation and
       equivalence checks
   * - SPEF
     - extracted parasitics per corner, for flat timing
   * - SDC
     - constraints per mode (``func``, ``shift``, ``mbist``)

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
