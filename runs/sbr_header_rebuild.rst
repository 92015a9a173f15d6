Header partition rebuild
========================

``sbr_header`` was rebuilt from synthesis with ORFS in ``build/hdr2/sbr_header``
at 6 threads, on the flow of commits ab0ad2b to 55f6bbb over 0e44052. Clock
tree and global route of the last step (the leaf order of the chains) ran at
2 threads while the earlier version was being routed, and detailed routing,
fill and the port net ECO at 6. The stitch and scan flop changes that
reached main during the run (9bfd94d) act only through
``DFT_PLAIN_FLOP_PATTERN``, which the header does not set, and the header has
one clock and no synchronizer pairs, so they leave its chains as they are.
Figures before routing are the flow's own. Sign-off figures come from
``signoff run`` on a copy of ``signoff/sbr_header.toml`` whose ``[files]``
name this folder.

Clock gates and scan chains
---------------------------

The last build took 9,165 hold buffers after the tree, 21% of its placed
cells. The header's flops sit under 34 clock gates, and each payload entry's
257 flops lay over the whole partition under one gate, with a subtree spread
of 50 to 100 ps. The chains, ordered by place, changed gate on 7,945 of their
11,128 links.

Four changes went in, all behind settings in the header's ``config.mk``:

* The stitch orders the chains region by region on a grid of 8 by 2, and
  within a region finishes one gate's flops before it takes the next
  (``SCAN_ORDER_DOMAINS``, ``flow/dft/scan_domains.tcl``). The chains now
  change gate on 319 links.
* Before the tree, each gate whose flops lie in several of those regions is
  copied once a region, so that every gated subtree is local
  (``cts_gate_regions.tcl``). 33 gates took 243 copies.
* After the tree, each gate copy that still reaches its flops more than 8 ps
  ahead of the ungated flops at the fast corner gets BUFx2 delay cells on its
  clock pin (``cts_gate_balance.tcl``)::

      cts_gate_balance: tree as built, fast corner, gated subtrees -34.0 to 10.4 ps from the ungated flops, 106 of 277 outside 8 ps
      cts_gate_balance: after 144 delay buffers, fast corner, gated subtrees -7.7 to 10.4 ps from the ungated flops, 5 of 277 outside 8 ps

* Before those delay cells go in, each run of a chain under one gate copy,
  or under the ungated tree, is put in order leaf buffer by leaf buffer,
  with the run's first and last flop in place (``cts_scan_leaves.tcl``).
  Without this step a link between two leaves took a hold buffer in 1,228
  of 2,762 cases, and a link within one leaf in 151 of 8,494::

      cts_scan_leaves: links between leaves 2762 before, 1338 after, 6166 scan inputs moved

Most of the remaining hold buffers are on scan inputs at a change of leaf
or gate, and on the descriptor port's inputs.

The last build's row is of its own placement, the other two of this
rebuild's placement.

.. list-table:: Hold repair
   :header-rows: 1

   * - flow
     - hold buffers after the tree
     - after global route
     - setup at global route (ps)
   * - last build
     - 9,165
     - 9,705
     - +6.6
   * - gates split and balanced
     - 1,946
     - 2,342
     - +10.5
   * - and chain runs in leaf order
     - 1,284
     - 1,516
     - +10.2

Grid east of the peer table
---------------------------

pdngen leaves out a core strap that runs within the macro grid's halo and
spacing. With ``u_peer`` centred, the VSS strap at 141.72 um stopped at
y = 44.94 um, below the macro, and the rows east of the table began 4.6 um
from the next one. The table now moves 1.06 um west, so the pair at 141.72
and 141.91 um runs the whole core height 0.1 um inside those rows. The ports
keep the places that the centred table gave them, and all 1,133 pin shapes
equal the last build's.

Kept bypass flops
-----------------

The upper write-data pins of ``u_peer`` are tied, so the 128 upper bypass
flops captured one net and drove nothing. Synthesis merged and dropped them,
and the floorplan's dead logic removal would take them as well, since before
stitching a scan flop feeds only its own SI. ``SYNTH_KEEP_BYPASS`` keeps
them in synthesis and across that removal. The RTL is unchanged, the
header's netlist has 256 ``u_peer`` bypass flops (11,264 flops in all), and
two syntheses of the bank with and without the change give the same netlist.

Slew and port buffers
---------------------

The slew miss (``place6015/A``, 325.4 ps) was bit 255 of the egress beat,
which feeds both legs' skid buffers 100 um apart on the south edge. An
AO21x1 drove 85 um of wire to a buffer placed at the SN side. Repair now
fixes slew to 15% under the limit (``SLEW_MARGIN``), and at global route it
took 31 nets with 50 buffers.

The first clock tree of this rebuild missed setup by 10.6 ps from
``pay_valid`` into ``u_pay_skid.out_valid``. Global placement had pulled the
port's buffer 124 um from its pin, so the port driver ran that wire alone
(95 ps). Input buffers more than 10 um from their pins now move back before
legalization (280 of them).

Results
-------

The first version of this rebuild, without the leaf order, was stopped 80%
into the first pass of detailed routing, so that the version with the leaf
order could be routed in time.

Detailed routing of the final version ended with 0 violations after 7
passes (17,273 after the first), in 1 h 55 min at 6 threads on a loaded
machine. The port net
ECO renamed the same six constant output nets as before. ``signoff run``
(4 threads, about 21 minutes) gave SIGNOFF FAIL, and every item that failed
is a row of ``signoff/pending`` under which nothing fails any more, or a
figure that differs from the one recorded in ``runs/signoff.csv``::

    FAIL  ir           2 of 3 items passed, 999 s
            fail pending/drop/VDD: nothing fails under the pending row sbr_header:ir:drop/VDD: remove the row
    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 7236.3, recorded as 7681.9 (within 154)
            fail power_mw: 43.336, recorded as 41.289 (within 0.826)
            fail wire_length_um: 3.604e+05, recorded as 3.346e+05 (within 6.69e+03)
    SIGNOFF FAIL sbr_header (not signed off): 24 passed; failed: ir, slack, electrical, record

Bench, gate simulation, coverage, mutants, equivalence, RTL, structure,
crossings, clocks, DRC, LVS, routing and the grid pass. The figures below
are sign-off's, except the hold buffer count, which is the number of the
flow's ``hold`` cells in the final database. Hold is the worst over every
mode and corner, setup is at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - last build
     - this rebuild
   * - setup (ps)
     - -0.5
     - +9.4
   * - hold (ps)
     - -7.8 (FF)
     - +6.6 (FF)
   * - worst pin slew at SS (ps)
     - 325.4, one pin over 320
     - 278.1
   * - static IR drop, VDD
     - 0.60%
     - 0.41%
   * - static IR drop, VSS
     - 0.43%
     - 0.48%
   * - hold buffers
     - 9,705
     - 1,516
   * - placed cells
     - 43,942
     - 37,141
   * - utilization
     - 62.0%
     - 59.7%
   * - flops
     - 11,136
     - 11,264
   * - clock skew (ps)
     - 86.9
     - 48.0
   * - port register skew (ps)
     - 52.5
     - 27.8
   * - wire length (um)
     - 334,601
     - 360,398
   * - power (mW)
     - 41.3
     - 43.3
   * - DRC
     - 0
     - 0

The scan shift simulation passes on the routed netlist (8 chains of 1,408
flops) and on the stitched netlist that the leaf order wrote again, and the
floorplan check passes on the placed database.

Wire length grew by 7.7% and power by 2.0 mW, most of it in the clock: the
gate copies, their delay cells and the local trees add clock buffers
(1,411 after global route, 868 before). The VSS drop rose to 0.48%, at a
register tree buffer on the south edge (166.8, 4.9 um), still inside the
0.5% share.

Not checked
-----------

* The rows of ``signoff/pending`` for the header's setup, hold, slew and
  IR drop must go, and ``runs/signoff.csv`` must take this run's figures
  (``--record``), before sign-off can pass. Neither was changed here.
* Sign-off ran on a copy of ``signoff/sbr_header.toml`` whose ``[files]``
  name ``build/hdr2``, since the configuration has no variable for its
  folder.
* Clock tree and global route of this layout ran at 2 threads, so a rebuild
  at the pinned 6 threads may not repeat them exactly.
* The bank was not rebuilt. Its synthesized netlist was compared, and its
  stitch does not read the new settings.
* The top was not rebuilt on the new views, so flat timing, port budgets
  and the sum of IR drops across the levels were not run.
* The scan capture simulation was not run.

In use
------

The rebuilt layout became the header's own build (``build/flow/sbr_header``).
Its stage stamps were set to the hashes of the committed inputs, after the
files that the layout was built from had been compared with main: the only
differences are the top's ``DFT_PLAIN_FLOP_PATTERN`` handling in the scan
flop, replacement and stitch scripts, which the header does not set, and a
bench run in the design file. ``make eco-sbr_header`` ran the current ECO
scripts again on its routed database: the port net renames, then the
threshold swap step, which found nothing to swap (setup +8.4 ps at SS, hold
+7.0 ps at FF in its own reading). The four header rows were taken out of
``signoff/pending`` and ``make signoff-run-sbr_header SIGNOFF_ARGS=--record``
ran on the committed ``signoff/sbr_header.toml`` (4 threads, 20 min)::

    PASS  slack        54 of 54 items passed, 545 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  electrical   19 of 19 items passed, 544 s
    PASS  clocks       15 of 15 items passed, 1060 s
    SIGNOFF PASS sbr_header: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +9.4 ps, hold +6.6 ps, 32,367 synthesized cells, cell area
7,236 um2, 43.3 mW. ``runs/signoff.csv`` holds this run's figures. The scan
shift simulation (8 chains of 1,408 flops) and the scan capture simulation
(3 memories, every bypass bit, ``u_peer``'s upper write data included) pass
on its final netlist (``make signoff-step-scan-shift-sbr_header``,
``signoff-step-scan-capture-sbr_header``).

The clock tree and global route of this layout ran at 2 threads, so a
rebuild from a clean checkout at the pinned 6 threads may not give the same
layout; it has not been rebuilt so.
