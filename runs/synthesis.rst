First synthesis of every level
==============================

Each level was synthesized on its own with ``make -f mk/flow.mk synth-NAME``
(Yosys with ``read_slang``, slow corner, ``SYNTH_ARGS = -noabc``, no adder
map, Vt order LVT RVT SLVT, DFFHQx4 barred). The top keeps ``sbr_bank`` and
``sbr_header`` as black boxes. The bank's count is from its third
synthesis, on the committed RTL (the first two, on RTL still in progress,
gave 40,680 and 40,299 cells). Counts come from ``flow/scripts/synth_cells.py`` on each
level's ``synth_stat.txt``. They are taken before the scan flop swap, which
changes no count.

Cells per level
---------------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells
     - flops
     - buffers and inverters
     - cell area (um2)
     - SLVT
     - plan
   * - ``sbr_bank``
     - 4
     - 40,181
     - 6,840
     - 6,379
     - 5,150
     - 8.8%
     - 21,000
   * - ``sbr_header``
     - 1
     - 43,057
     - 11,728
     - 8,758
     - 6,134
     - 3.8%
     - 19,000
   * - ``sbr_router`` (own logic)
     - 1
     - 19,086
     - 4,086
     - 2,625
     - 2,593
     - 29.5%
     - 12,000
   * - all placed cells
     -
     - 222,867
     - 43,174
     -
     - 29,327
     - 9.6%
     - 115,000

The whole router comes to 222,867 cells against the planned 115,000, which
is 1.94 times the plan. Every level stays under the specification's cell
ceiling (42,000, 38,000 and 24,000), but the bank and the header partition
are within 5% and 13% of it. The macros (6 per bank, 3 in the header) are
not counted. They take about 4,270 um2 in each bank and in the header.

Two causes stand out. The header partition holds 11,728 flops against the
plan's 8,400. On every level, about one cell in six is an inverter or
buffer, because the only flops with a scan twin (DFFHQNx1 to x3) have QN
alone, so most flop outputs need an inverter. At depth 8, ``FB_QUEUE_DEPTH`` would take an
estimated 1,500 cells out of each bank, which is far from enough. Bringing the total near 115,000 needs changes to the RTL.

SLVT stays at 9.6% of all cells with LVT named first, which is well under
the 35% limit. The top alone reaches 29.5%, so a change of the Vt order
must be judged at the top first.

Runtime
-------

Synthesis took 1 min 18 s for the bank (61 s in Yosys), 1 min for the
header partition (43 s in Yosys) and 27 s for the top's netlist, one thread
each.

Placed slack of the header partition
------------------------------------

The header partition was taken through ``place-sbr_header`` on the stock
floorplan (54% utilization, aspect 0.53, automatic macro placement, stock
grid), which serves as a trial until the designed floorplan exists. Floorplan
and placement took 6.5 minutes. Slack was read at the slow corner with ideal
clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - reading
     - worst setup (ps)
     - setup TNS (ns)
     - worst hold (ps)
   * - flow mode, before the fix
     - -233.7
     - -1,383
     - 3.5
   * - flow mode, after the fix
     - -149.6
     - -98.7
     - 3.5
   * - ``func``
     - -149.6
     - -98.7
     - 3.5
   * - ``func``, register to register
     - +155.9
     -
     -

Before the fix, the worst paths started at ``test_mode`` and ``scan_en``,
which have a 650 ps budget and fan out to 11,700 flops::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_payload.g_entry[23].value[129]$_DFF_P_
    -233.7   slack (VIOLATED)

The flow reads the SDC without a sign-off mode and leaves both free, at the
core rate. No sign-off mode times them there, since ``test_mode`` is static
and ``scan_en`` changes at the shift rate. The flow's reading now gives them
five core cycles, as in shift.

What remains are the paths from ``mn_ready`` and ``sn_ready``. Each ready
enables the 300-bit output register of its egress skid buffer, and after a
650 ps input budget the 350 ps left inside do not cover the buffer tree::

    Startpoint: mn_ready (input port clocked by clk)
    Endpoint: u_egress.u_mn_skid.out_data[298]$_DFFE_PP_
    -149.6   slack (VIOLATED)

The timing repair after the clock tree will not recover 150 ps here. The
egress ready needs either a smaller budget from the top (it comes from the
top's ``mn_ready`` and ``sn_ready`` ports with 400 ps of their own) or a
register stage in the RTL.

Not run
-------

The bank's trial placement on the stock floorplan stopped in macro placement
at 52% utilization (``[ERROR MPL-0040] Annealing engine failed to find a
valid solution``), since the stock placer cannot fit its six macros at that
density. At 40% (a die of 133 x 198 um) it placed in 7 minutes. In ``func``
its worst setup slack is -109.5 ps (TNS -117.6 ns), again from a port ready
(``rsp_ready`` into ``u_rsp.entries[5][121]``). Register to register it has
+28.4 ps, and hold is -0.4 ps before the tree. The top was not floorplanned, because it needs the
partitions' abstracts. No level has been taken through the clock tree or
routing, so the tree-based port budgets and the repair after the tree are
untested.

Synthesis after the RTL cuts
----------------------------

The same synthesis in a clean-clone run of ``make test`` (commit 65b7b39,
``FB_QUEUE_DEPTH`` at 8, counts by ``flow/scripts/synth_cells.py``) gave the
counts on which the specification's corrected plan rests.

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells
     - flops
     - cell area (um2)
     - SLVT
   * - ``sbr_bank``
     - 4
     - 29,470
     - 5,953
     - 3,900
     - 12.3%
   * - ``sbr_header``
     - 1
     - 32,036
     - 11,136
     - 5,310
     - 7.8%
   * - ``sbr_router`` (own logic)
     - 1
     - 21,151
     - 4,298
     - 2,722
     - 13.7%
   * - all synthesized cells
     -
     - 201,067
     -
     -
     -
