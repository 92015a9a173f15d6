Floorplan and power grid
========================

The router is floorplanned as four bank partitions in a row along the north
edge of the die, a 30 um band of top logic (the spine) below them, and the
header partition in the middle of the south edge, with the top's ingress
logic west of it and its feedback, memory test and test logic east of it.
Every top port lies on the south edge. Each level has its own script in
``flow/floorplan/`` that places its macros, keep-outs and ports by querying
instance, master and port names, and a power grid script shared by the two
partitions. The ORFS settings of a level are in ``flow/floorplan/NAME.mk``,
which the level's ``config.mk`` includes.

Running
-------

The scripts run inside the ORFS flow of each level through these hooks:

.. list-table::
   :header-rows: 1

   * - variable
     - sbr_bank, sbr_header
     - sbr_router
   * - ``DIE_AREA``, ``CORE_AREA``
     - outline of the level (below)
     - outline of the die (below)
   * - ``FOOTPRINT_TCL``
     - ``sbr_bank.tcl``, ``sbr_header.tcl``
     - ``sbr_router.tcl``
   * - ``PDN_TCL``
     - ``pdn_partition.tcl``
     - ``pdn_top.tcl``
   * - ``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``
     - 2 um
     - 2 um
   * - ``PRE_FINAL_REPORT_TCL``
     -
     - ``layer_rc_top.tcl``, unless already set

``FOOTPRINT_TCL`` runs during the floorplan step. It places and fixes the
macros, creates the keep-outs and places every port with ``place_pin``, so
the flow skips its own pin placement and the macro placer finds nothing left
to place. The script
stops with an error if a macro or port that it expects is missing or if any
port is left unplaced.

You can run a floorplan and placement of a partition in a work area of its
own, check a level, and draw the placement pictures of ``runs/``:

.. code-block:: sh

    make floorplan-trial-sbr_bank          # ORFS up to detailed placement in build/floorplan/sbr_bank
    make check-floorplan-sbr_bank          # check of build/flow/sbr_bank/.../3_3_place_gp.odb
    make floorplan-pictures                # runs/sbr_bank_place.png and runs/sbr_header_place.png

Outlines
--------

Each partition outline is sized so that its cells, taps and macros fill the
specification's starting utilization of the core, 52% for a bank and 54% for
the header partition. The cell area is taken from the current netlist after
the scan flop swap and the floorplan step, which is what the floorplan check
measures. Both partitions have been cut down since the synthesis record in
runs/, so the outlines follow the netlist of this revision. Hold buffers and timing repair come out of the free
area. The core is inset by 1.08 um on every side, so that the ports at the
die edge stay clear of the straps.

The bank shape follows from the top. Four banks in a row, the 30 um spine
and the header band must make a die of 1.6:1. The bank outline was set on a
netlist of 30,846 cells (4,539 um2, 51.9%), which needs a core of about
17,300 um2, and that gives about 106 x 164 um. The bank RTL has since lost
about 1,240 cells, which the table shows and the check still allows. The height of 604 rows
puts the top of the bitmap macros, which are flush with the core's north
edge, on the M4 track grid of their pins. The header partition keeps the
planned height of 340 rows (91.8 um), which holds the 84 um payload macros
and a strip of rows under them, and takes its width from the area.

.. list-table::
   :header-rows: 1

   * - level
     - cells at floorplan
     - cell area (um2)
     - taps (um2)
     - macros (um2)
     - core (um)
     - die (um)
     - utilization
   * - ``sbr_bank``
     - 29,606
     - 4,336
     - 58
     - 4,396
     - 106.218 x 163.08
     - 108.378 x 165.24
     - 50.7%
   * - ``sbr_header``
     - 32,049
     - 6,120
     - 61
     - 4,365
     - 212.706 x 91.8
     - 214.866 x 93.96
     - 54.0%
   * - ``sbr_router``
     -
     -
     -
     -
     - 468.072 x 289.17
     - 472.392 x 293.49
     -

The top core is four bank dies and three 11.52 um channels, which is
468.072 um, and the channels come out at 11.43 um once the banks are on the
0.192 um grid. Its height is the header partition (93.96 um), the spine
(about 30 um) and a bank (165.24 um), rounded to 1,071 rows. With a 2.16 um
core margin the die is 472.392 x 293.49 um, which is 1.61:1.

The outlines must be set again when the RTL changes the cell area by more
than a few percent. The floorplan check fails when the starting utilization
is more than 3 points off its target.

Partition floorplans
--------------------

Every SRAM macro stands on a core edge, so no short row is left between a
macro and the edge. The fakeram pins lie on the west edge of the macro in R0,
so a macro on the west edge is mirrored (MY) and one on the east edge is in
R0, and its pins face the logic. Macros are never turned by 90 degrees,
because their M4 supply pins would then run beside the partition's M5 straps
and never meet them.

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - macro
     - orientation
     - place
   * - ``sbr_bank``
     - ``u_bmp_0``, ``u_bmp_1``
     - ``fakeram7_64x256``
     - MY, R0
     - north-west and north-east corners
   * - 
     - ``u_ctx_a``, ``u_ctx_b``
     - ``fakeram7_128x64``
     - MY, R0
     - west and east edges, 4 um below the bitmaps
   * - 
     - ``u_win_mn``, ``u_win_sn``
     - ``fakeregfile_128x64``
     - MY, R0
     - west and east edges, 4 um below the context memories
   * - ``sbr_header``
     - ``u_pay_lo``, ``u_pay_hi``
     - ``fakeram_256x128``
     - MY, R0
     - west and east edges, flush with the north edge
   * - 
     - ``u_peer``
     - ``fakeram7_64x256``
     - R0
     - north edge, west side at the middle of the core

Each macro has a 2 um halo in which ``tapcell`` cuts the rows, so no cell is
placed there. Stacked macros stand two halos apart, which leaves no row
between them. In front of the pin edge of each macro, past the halo, a soft
placement blockage keeps global placement out of a strip that will hold
about five hold buffers (``BUFx2``) for each macro input at half density.
Repair and legalization can still use it. The strip is sized from the
macro's input pins as ``inputs x 5 x 0.0729 um2 / (height x 0.5)``, which
gives 4.11 um for the 64x256 macros, 2.46 um for the 128x64 macros, 3.12 um
for the register files and 1.20 um for the 256x128 macros.

Ports are spread evenly over their stretch of edge on the M5 tracks (M6 on
the header's west edge) that do not lie under a power strap. Buses are in
ascending bit order, west to east or south to north.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - ports, in order
     - count
   * - ``sbr_bank``
     - south
     - ``req_*``, ``rsp_*``, ``fbq_*``, ``bist_*``, ``part_up``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, with ``clk`` and ``rst_n`` at the
       middle of the edge
     - 448
   * - ``sbr_header``
     - north
     - ``desc_*`` west of ``u_peer``, then east of it ``clk``, ``rst_n``,
       ``part_up``, ``bist_*``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 209
   * - 
     - west
     - ``pay_*`` on M6, routed over ``u_pay_lo``
     - 264
   * - 
     - south
     - ``mn_*`` then ``sn_*``
     - 626

Top floorplan
-------------

The banks stand in a row along the north edge of the core, ``u_bank0`` in
the west, with plain channels of 11.43 um between them that are closed to
cells by hard placement blockages. ``u_header`` sits on the south edge of the
core, in the middle. Partition origins are kept on a 0.192 um grid, which is
a whole number of M5, M6 and M7 pitches, so that their pins fall on the
top's tracks. Partitions are placed in R0.

Every top port is on the south edge on M5, west to east in this order:
``in_*``, ``clk``, ``rst_n``, ``mn_*``, ``sn_*``, ``fb_*``, then ``tck``,
``trst_n``, ``mbist_*``, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``, each bus in ascending bit order. Each ``mn_*`` and ``sn_*``
port is placed at exactly the x position of the header's own pin of the same
name, so that the egress wires run straight down. The ingress group fills
the edge west of the header and the feedback and test group the edge east
of it.

Power grid
----------

Partitions route signals on M2 to M6 and the top on M2 to M7. Both partitions
use the same grid, whose M6 straps are the partition's supply pins. The top
joins those pins with M7 straps and feeds them from an M8 and M9 mesh under
the chip's bumps.

.. list-table::
   :header-rows: 1

   * - layer
     - levels
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - all
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - all
     - 0.12
     - 5.4 (2.16 over SRAMs)
     - straps, VDD and VSS 0.072 um apart, joined to the SRAMs' M4 pins
   * - M6
     - all
     - 0.288
     - 5.4
     - straps, VDD and VSS 0.096 um apart, partition supply pins
   * - M7
     - top
     - 0.544
     - 2.7
     - straps over the whole die, VDD and VSS 1.35 um apart, joined to the
       partitions' M6 pins
   * - M8
     - top
     - 1.6
     - 6.25
     - mesh, VDD and VSS 3.125 um apart, VDD at y = 21.875 + 6.25j um
   * - M9
     - top
     - 1.6
     - 50
     - mesh under the bump columns, VDD at x = 25 + 50i um and VSS 25 um
       further, top supply pins

A partition's core straps stop at a 1 um halo around each macro, half the
rows' halo, so they still cross the top rail of the last row below a macro.
At the rows' full halo they stopped 20 nm short of that rail, and the
header's row under ``u_peer`` was fed only along its M2 rail. The top's own
straps stop at the same 1 um halo around each partition for the same reason.
At 2 um the top rail of the spine's last row under each bank was fed only
from the channels, and a clock buffer on that row under ``u_bank2``
(``clkbuf_4_12__f_clk``) dropped 58 mV.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 a cut pitch of 0.114 um, because pdngen's default arrays break the
kit's via spacing there. The platform gives M8 and M9 no resistance, so
``layer_rc_top.tcl`` sets them to 8.4e-3 and 8.9e-3 before the final report
of the top. Note that pdngen places a strap's centre line at its offset and
starts every stripe with VSS unless ``-starts_with POWER`` is given.

Bumps and straps
~~~~~~~~~~~~~~~~

VDD bumps stand at (25 + 50i, 25 + 50j) um from the die origin and VSS bumps
25 um further in x and y, as the specification's Power section gives them.
A bump's 16 um pad lands on the M9 straps, so every M9 strap is centred on a
bump column of its own rail, and the pad covers 16 um of it. Each rail's M8
straps lie 6.25 um apart, so every pad also covers two or three M8 straps of
its own rail, and its current turns onto M8 under the pad. The bump columns
of one rail are 50 um apart, and M8 is the only layer of the top's mesh that
runs in x between them, so the drop depends on M8 far more than on M9.

Only bumps whose whole pad lies inside the core are counted, 9 columns by 6
rows of VDD and 9 by 5 of VSS. The sign-off configuration feeds each bump at
five points 4 um apart along the M9 strap under its pad, as written by
``scripts/bump_sources.py``. Run it again and replace the ``[power]``
sources if the die or the bump plan changes.

The current per bump and the drop that it may cause follow from the top's
sign-off run in the run record "Top to GDS" (262.8 mW at the workload, at
the typical corner and 0.7 V, of which 249.0 mW is in the partitions).

.. list-table::
   :header-rows: 1

   * - quantity
     - VDD
     - VSS
   * - bumps inside the core
     - 54
     - 45
   * - current per rail
     - 375 mA
     - 375 mA
   * - mean current per bump
     - 6.95 mA
     - 8.34 mA
   * - current of a bump over a bank (50 x 50 um at 2.9 W/mm2)
     - 10.4 mA
     - 10.4 mA
   * - top share of the drop (2.5% of 0.7 V)
     - 17.5 mV
     - 17.5 mV
   * - resistance allowed from a pad to the farthest load over a bank
     - 1.7 ohm
     - 1.7 ohm

A bank draws 51.9 mW on 108.4 x 165.2 um, half again the die's mean of
1.9 W/mm2. A single 1.6 um strap at sign-off's 0.401 ohm per square has
12.5 ohm over 50 um, so the path from a pad must spread over many straps
within a few microns, which is why M8 and M7 are dense while M9 keeps one
strap a column.

The table gives the static drop of the top for each step to this grid. Each
figure was made with sign-off's own IR script of the "Top to GDS" run (same
instance powers and layer resistances), on a copy of that routed top whose
grid was rebuilt with pdngen, fed at the bump points of the configuration.
The first row is that run's sign-off figure, which fed each rail along the
whole length of its nine M9 pin shapes.

.. list-table::
   :header-rows: 1

   * - grid
     - sources
     - VDD
     - VSS
   * - as routed in "Top to GDS"
     - nine M9 pin shapes
     - 8.28%
     - 4.83%
   * - as routed in "Top to GDS"
     - bump rows, moved onto its straps
     - 9.33%
     - 6.01%
   * - M9 on the bump columns
     - bumps
     - 8.45%
     - 8.60%
   * - and the top's straps at a 1 um halo
     - bumps
     - 4.13%
     - 8.60%
   * - and M7 every 5.4 um, M8 every 12.5 um
     - bumps
     - 3.01%
     - 2.90%
   * - and M7 every 2.7 um
     - bumps
     - 2.49%
     - 2.64%
   * - and M8 every 6.25 um (this grid)
     - bumps
     - 1.77%
     - 1.85%
   * - this grid
     - one point at each bump centre
     - 2.89%
     - 2.23%

With this grid the worst point of both rails is ``u_header``. Added to the
worst partition of each rail (the header's 0.60% on VDD, the bank's 0.46% on
VSS), the sum is 2.37% on VDD and 2.31% on VSS, within the specification's
3%. Fed at one point a bump, the same grid reads 1.1 points more on VDD,
because that point lies between two M8 straps that the pad covers. On the
grid with M7 every 2.7 um and M8 every 12.5 um, halving the resistance of M8
in the analysis took VDD from 2.49% to 1.90%, and halving that of M9 only to
2.43%.

Sign-off's solver puts each partition's current into the middle of each of
its M6 supply pins, not along them, so that current runs along M6 to the
nearest M7 strap of its rail. With M7 straps 10.8 um apart this was about
half of the drop at ``u_bank2``, and it is the reason for the dense M7.

The sign-off ``ir`` check, run alone on the same copy with this
configuration's bump sources (``signoff run --only ir`` on a configuration
that names the copy), read 1.77% (12.4 mV) on VDD and 1.85% (13.0 mV) on
VSS, both at ``u_header``. These figures are estimates for the rebuilt top.
The copy keeps the old signal wiring, which pdngen does not see, so the
longer M5 straps and the added M7 straps may overlap wires there, and a
rebuild places and routes around the new grid. The drop of the rebuilt top
is the sign-off ``ir`` check on its own layout. The routed top of "Top to
GDS" was built on the old grid, whose M9 VDD straps lie at x = 49.2 + 50i um
and VSS straps at x = 24.2 + 50i um, so the bump points lie on none of its
straps and the ``ir`` check cannot run on that layout.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a level's database in ``openroad
-python`` and prints one line for each check. It exits with 1 if any check
fails. Run it on the globally placed database (``3_3_place_gp.odb``), which
holds the floorplan's cells before timing repair adds buffers.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - cells, taps and macros within 3 points of 52% (bank) or 54% (header)
   * - orientation, edge, fixed
     - every macro or partition in its planned orientation, on its planned core
       edges, and fixed
   * - halo
     - no row within 2 um of a macro or partition
   * - pins, keep-out
     - macro pins face away from the core edge, and soft blockages in front of
       them hold five ``BUFx2`` per input at half density
   * - side, order
     - every port planned, placed, on its edge, in the planned order
   * - ports under partition
     - each top ``mn_*`` and ``sn_*`` port within 0.01 um of the header's pin in x
   * - channel, bank order, aspect
     - banks west to east, channels at most 12 um, die between 1.5:1 and 1.7:1
   * - routing layers
     - the flow's ``MAX_ROUTING_LAYER`` is M6 (partitions) or M7 (top), no
       signal port above it, partition supply pins and wires on M6 at most
   * - scan
     - no plain flop, and once the chains are stitched, every scan flop on a
       chain from ``scan_in`` to ``scan_out`` and no chain over 110% of the mean
       length

The scan chain check reports SKIP while every scan flop still reads its own
output (before stitching). Give ``--chains`` to make that a failure.

Trial placement
---------------

Both partitions were floorplanned and placed with ``make
floorplan-trial-NAME`` (ORFS, ``NUM_CORES=4``) from the RTL of this revision.
The top floorplan was built in a stand-alone OpenROAD session from the top's
synthesized netlist and abstracts written from the placed partitions, and was
not placed. Placement overflow is the share of tiles over capacity in the
placer's own routing estimate. Global routing was run on each placed
partition (M2 to M6, the platform's 0.25 layer adjustment) only to judge
congestion. Worst slack is
from the slow corner with placement parasitics and ideal clocks, before any
timing repair.

.. list-table::
   :header-rows: 1

   * - level
     - utilization
     - ports per edge
     - placement overflow
     - global route overflow
     - worst slack
     - placement runtime
   * - ``sbr_bank``
     - 50.7%
     - south 448
     - 0.27% of tiles
     - 0 (21% of resources used)
     - +9.6 ps
     - 5 min (global placement 102 s)
   * - ``sbr_header``
     - 54.0%
     - north 209, west 264, south 626
     - 1.33% of tiles
     - 0 (25% of resources used)
     - -17.1 ps (TNS -328 ps)
     - 4 min 45 s (global placement 122 s)
   * - ``sbr_router``
     -
     - south 1,113
     -
     -
     -
     -

At the stock density of 0.60 the bank's cells gathered in a column between
the macros and left the south corners and the space in front of the context
and window memories empty, while the cells in the middle reached the target
density. Timing repair and hold buffers would then have been added where the
cells were already densest. At 0.50 the same netlist fills the free area.

.. list-table::
   :header-rows: 1

   * - ``sbr_bank``, same netlist
     - density 0.60
     - density 0.50
   * - densest 10 um bin
     - 0.62
     - 0.53
   * - empty 10 um bins (of 116)
     - 21
     - 13
   * - half-perimeter wire length
     - 181.2 mm
     - 189.9 mm
   * - placement overflow
     - 0.32% of tiles
     - 0.27% of tiles
   * - worst slack
     - +18.3 ps
     - +9.6 ps

The wider spread costs 5% of wire and 9 ps of slack at placement, which is
taken for the room it leaves to repair and hold buffers in every part of the
bank.

The header partition misses by 17 ps on a few egress outputs and on one
register of the payload port's skid buffer, which timing repair is expected
to close. The floorplan check passed on both partitions, with every scan flop
on one of eight balanced chains (744 to 745 flops in a bank, 1,392 in the
header partition), and so did the early sign-off run (taps and constraints). The top's check passed on the floorplan that the flow's ``place-sbr_router``
target built from views of these partition placements, with the scan chain
check skipped because the chains are stitched after global placement. On the
stand-alone session it passed except for the scan test, because that session
read the netlist from before the scan flop swap.
The floorplan check was seen to fail on two scratch copies of the bank: one
with ``u_ctx_a`` turned to R0 (orientation, edge, halo and keep-out fail) and
one with ``rsp_data[3]`` and ``fbq_data[7]`` swapped (order fails).

Not covered here: static IR drop (the sign-off ``ir`` check, with the bump
sources of the Power section of the specification), detailed routing of the
grids, and a placement of the top in ORFS, which needs the partitions'
abstracts and timing views from their own flow.
