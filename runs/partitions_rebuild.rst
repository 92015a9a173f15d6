Partition rebuild
=================

Both partitions were rebuilt with ORFS in ``build/flow/NAME`` at 6 threads
each, side by side, with ``make signoff-layout-sbr_bank`` and
``make signoff-layout-sbr_header``. Four changes went in since the last GDS:

* Port buffers on every scan port that meets logic (``cts_repair.tcl``).
* A setup margin of 10 ps in repair (``SETUP_SLACK_MARGIN``).
* The partition grid's core M5 straps now run over the rail of the last row
  under each macro (``pdn_partition.tcl``, macro grid halo 1 um).
* Hold repair after the tree may use the HB delay cells.

Header grid
-----------

The header's static drop of 3.16% sat on one row under ``u_peer``'s south
halo. The core straps stopped 20 nm short of the row's top VDD rail, so
pdngen left out the rail's M2 to M5 vias on the 33 um under the macro. With
the macro grid's halo at half the rows' halo, the straps run on over the
rail, and the floorplan database shows a via under every strap::

    before:  VDD 1 via   at y 44.010 um, x 105 to 142 um
    after:   VDD 22 vias at y 44.010 um, x 109.6, 115.0, ... 142.0 um

Header hold
-----------

The first rebuild of the header stopped in hold repair after the tree
(RSZ-0060) with 14,527 hold buffers, 9,655 endpoints having failed hold.
Most of them (6,299) were scan inputs. The header's 11,136 flops sit in 34
clock gate domains, and the 24 payload entries alone hold 257 flops each
spread over the whole partition. Under each gate the tree builder's
subtree spreads 50 to 100 ps, and the chain, ordered by place, passes
between domains all along::

    u_align.carry[21]         clock at 202.1 ps (fast)
    u_payload.g_entry[4]...   clock at 321.2 ps, hold -52.3 ps on SI

Two changes followed. In the flow's own mode the SI pins now take the
shift period as their setup, since scan_en is high only in shift, at
200 MHz. Before that, a hold buffer on a chain also failed the 1 GHz setup
of the same path, and repair gave up on it. Sign-off's modes are unchanged.
Second, the HB delay cells are freed for hold repair. The platform bars
them with every other xp cell. On the same placement, without repair of
the rest:

.. list-table::
   :header-rows: 1

   * - hold repair after the tree
     - hold buffers
     - worst hold (ps)
     - worst setup (ps)
   * - BUFx2 only, SI at the shift period
     - 17,890
     - -13.0
     - +9.8
   * - HB delay cells allowed
     - 9,165 (all HB4xp67)
     - +9.7
     - +9.7

Port nets
---------

The bank's first sign-off run of the rebuild failed structure, equivalence
and RTL on ``rsp_data[1]`` and ``rsp_data[2]``, with a loop and two drivers
on each. Both are constant outputs driven by tie cells. The port buffers of
``cts_repair.tcl`` move an output port to a new net and leave the driver's
net with the port's name, and a tie cell's net so named is written to the
netlist as the port itself. An ECO stage (``eco/NAME/1_port_nets.tcl``,
``flow/scripts/eco_port_nets.tcl``) renames such nets on the routed
database. It changes no shape or connection, renamed two nets in the bank
and six in the header, and took about two minutes with the final report
and GDS. Sign-off and the top now read the partitions' ``eco`` variant.

An ECO for the header's last timing misses was tried and dropped. After
``global_route -start_incremental`` and three added cells, detailed routing
took every net again and counted 610,294 violations at 30% of its first
pass, so it was stopped. Its timing reading, with the extracted SPEF read
for each corner and the constraints sourced afterwards, agreed with
sign-off (hold -6.9 ps against -7.8 ps on the same scan input).

Results
-------

Figures are sign-off's, from ``make signoff-run-NAME SIGNOFF_ARGS=--record``
on the eco variant (runs/signoff.csv). Hold is the worst over every mode and
corner, setup is at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sbr_bank`` before
     - ``sbr_bank`` now
     - ``sbr_header`` before
     - ``sbr_header`` now
   * - verdict
     - FAIL (mutants, electrical)
     - PASS
     - OPEN
     - OPEN
   * - setup (ps)
     - +3.6
     - +20.0
     - -2.1
     - -0.5
   * - hold (ps)
     - +7.0
     - +5.6
     - +0.5
     - -7.8 (FF, one scan input)
   * - static IR drop
     - 0.46%
     - 0.46%
     - 3.16%
     - 0.60%
   * - placed cells
     - 38,314
     - 34,316
     - 54,073
     - 43,942
   * - utilization
     - 55.8%
     - 54.8%
     - 64.4%
     - 62.0%
   * - power (mW)
     - 51.9
     - 51.9
     - 41.9
     - 41.3
   * - port register skew (ps)
     -
     - 45.2
     -
     - 52.5

Both partitions' scan shift simulations pass on the eco netlists
(``make signoff-step-scan-shift-NAME``): 8 chains of 744 to 745 flops in the
bank and 8 of 1,392 in the header.

.. list-table::
   :header-rows: 1

   * - stage, 6 threads each, side by side
     - ``sbr_bank``
     - ``sbr_header``
   * - clock tree and repair
     - 2 min 13 s
     - 3 min 30 s
   * - global route and repair
     - 5 min 29 s
     - 6 min 54 s
   * - detailed route
     - 39 min 27 s, 0 violations
     - 58 min 31 s, 0 violations
   * - sign-off run, 4 threads
     - about 17 min
     - about 19 min

Open
----

The header's four misses stay in signoff/pending. The setup and hold
misses are one endpoint each, both on ports, and the hold miss is a scan
input into a gated payload domain. The slew miss is one pin. The IR drop
lies in the rows east of ``u_peer``, whose west ends are 4.6 um from the
nearest M5 strap; a strap beside the macro's halo would need the partition
to be rebuilt from its floorplan, which did not fit in this run.
