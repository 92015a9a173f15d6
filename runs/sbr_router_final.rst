Top to GDS
==========

The top (``sbr_router``) was built from synthesis to GDS on the views of
the rebuilt partitions, with ``make signoff-layout-sbr_router`` at 8 threads
in ``build/flow/sbr_router``. The views were written from each partition's
eco database, and ``make port-tables`` wrote the port register latencies
that the clock feeds are balanced on. Sign-off ran with
``make signoff-run-sbr_router SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``.

Changes since the last top run
------------------------------

* Each partition chain now begins on a top flop near its ``scan_in`` port,
  as it already ended on one near its ``scan_out`` port. The scan input's
  delay counts from the top's tree, and the direct wire to ``u_bank0``
  missed 1 GHz setup by 48 ps at global route. A trial on the last views
  met setup at global route (+4.6 ps) with the new stitch.
* Each feed is balanced to the mean of the top registers on its own
  boundary, with the port tables' late derate on both sides.
* The flow's own mode gives the top's SI pins the shift period, and
  ``scan_en`` five cycles into the ``tck`` registers.
* Hold repair after the tree may use the HB delay cells.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - result
   * - global placement with the stitch
     - 6 min 49 s
     - 40 partition chains begin 144 to 176 um and end 142 to 199 um from their ports
   * - clock tree, feeds and repair
     - 6 min 5 s
     - setup +4.7 ps, hold +15.0 ps (placement parasitics)
   * - global route and repair
     - 6 min 55 s
     - setup +11.2 ps, hold +14.8 ps, no overflow, 10.1% of resources, 71% utilization
   * - detailed route
     - 26 min 16 s
     - 9,535 violations after the first pass, 0 after the seventh
   * - final report and GDS merge
     - 3 min 15 s
     - 161 MB GDS with both partitions

The feeds came out within 17 ps of their boundaries at placement::

    top_cts: final  u_bank0  slow pin 280.3 boundary 495.3 flops +12.6 ps  fast pin 176.2 boundary 315.5 flops  -3.8 ps
    top_cts: final  u_bank3  slow pin 239.7 boundary 479.3 flops -13.2 ps  fast pin 173.0 boundary 302.0 flops  +7.1 ps
    top_cts: final  u_header slow pin 270.8 boundary 482.9 flops  +2.8 ps  fast pin 185.2 boundary 305.1 flops +10.9 ps

Clock estimate against extraction
---------------------------------

The feeds were set on placement parasitics, with the clock wires estimated
on M5. Extracted, the clock is far faster. The slow corner's mean top flop
arrival is 352 to 358 ps against 485 ps in the estimate, and the 410 um
feed to ``u_bank3`` reaches its pin at 103 ps against 240 ps. The feeds
with head buffers (``u_bank0`` has eight ``BUFx2``) now arrive late
against their boundaries, so the port register skew and the flat timing
across boundaries both miss. This is the main open item of the top. The
feeds must be balanced on extracted or global-route parasitics, for example
by a scripted ECO that trims the head buffers on the routed database.

Port register skew
------------------

``make port-skew`` (own script, extracted parasitics, late arrivals):

.. list-table::
   :header-rows: 1

   * - boundary
     - slow: spread, worst from mean (ps)
     - fast: spread, worst from mean (ps)
   * - ``u_bank0``
     - 144.4, 84.4 (fail)
     - 77.7, 43.1 (fail)
   * - ``u_bank1``
     - 109.7, 67.7 (fail)
     - 57.7, 33.6 (fail)
   * - ``u_bank2``
     - 89.9, 56.0 (fail)
     - 48.4, 27.9
   * - ``u_bank3``
     - 41.8, 21.8
     - 17.3, 8.9
   * - ``u_header``
     - 69.5, 45.5 (fail)
     - 37.6, 22.7

Flat timing
-----------

``make flat-timing`` reads every level's final netlist and extracted SPEF
from its sign-off run, with ``read_spef -path`` for each partition
instance. Func and mbist give the same figures.

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup (ps)
     - worst hold (ps)
     - boundaries missed
   * - slow
     - -83.9
     - +20.5
     - ``u_bank0`` -12.2, ``u_bank3`` -78.3, ``u_header`` -60.6 (setup)
   * - fast
     - +105.9
     - -17.5
     - ``u_bank2`` -14.2, ``u_header`` -17.5 (hold)

The worst boundary path at the slow corner runs from
``u_dispatch.req_data[28]`` into ``u_bank3/u_req_port.entry[1][28]``. Its
launch clock arrives at 528.5 ps and its capture clock at 501.7 ps, which is
the feed lateness above seen from the other side.

Sign-off
--------

The first whole run failed on structure (the lockup latch of chain 47 was
not listed), crossings (no ``[[crossing]]`` entries at the top yet), gate
simulation (an RTL assertion fired on the random power-up state, fixed in
the testbench), electrical, slack, equivalence, RTL and IR. Lock, design,
bench, coverage, mutants, placement, routing, grid, power, macros, corners,
parasitics, sdc, constrained, exceptions and LVS passed. The misses that
remain are in signoff/pending with their figures:

* slack: setup -57.3 ps at SS (``u_bank3/req_ready`` into ``u_dispatch``,
  165 endpoints), hold -9.2 ps on scan inputs in func, and in shift -348 ps
  from ``u_tck.request`` into its synchronizer and -193 ps at ``scan_out[47]``,
  both where the ``tck`` tree (about 75 ps) meets the ``clk`` tree.
* electrical: 118 pins over the 320 ps slew limit at SS, worst 412.6 ps.
* equivalence and RTL: the 40 partition scan inputs now come from a top flop,
  not a port, so they differ with ``scan_en`` at 0 although the partitions
  do not read them then.
* IR: 8.3% on VDD and 4.8% on VSS (2.5% allowed), fed from the nine M9 pin
  shapes of each supply.

A second run, ``signoff run signoff/sbr_router.toml -j 8 --only
gatesim,structure,crossings,equiv,rtl,slack,clocks,electrical,ir,levels``,
checked the fixes with the entries and pending rows in place. Structure
(7 of 7), crossings (13 of 13), gate simulation (18 of 18) and clocks
(24 of 24) passed. Equivalence, RTL, slack, electrical and IR were open on
their pending rows, and levels was open because ``sbr_header`` is OPEN.
Together with the first run's passing checks (lock, design, bench, coverage,
mutants, size, placement, macros, grid, routing, power, corners,
parasitics, sdc, constrained, exceptions, LVS and DRC), no check of the top
fails outside signoff/pending.

``make handoff`` then collected GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners and the SDC of each mode for every level
into ``build/handoff`` (12 files each). The top's own views were written one
corner to a session, from the SDC without ``set_driving_cell``.

A third, whole run with the same configuration (``make signoff-run-sbr_router
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``, 47 min, 26 of it in DRC) ended
``SIGNOFF OPEN sbr_router``: 23 checks passed, and equivalence, RTL, IR,
slack, electrical and levels are open on their pending rows.
