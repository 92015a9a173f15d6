Runs
====

Every run that decided something, in order. Sign-off rows are the
``signoff`` command's figures on the extracted layout (runs/signoff.csv).
Other slack is at the slow corner
(SS, 0.63 V, 100 C) in the flow's reading of the constraints, with the
fakeram macros on their typical-only models, so every figure here is an
estimate until sign-off has run on the routed level. Hold is at the fast
corner. Area is the placed cell area without macros.

RTL freeze is declared at commit c49306f. Every layout from the partition
rebuild on is of that RTL, with two later changes at the top: the chain head
and tail registers (9bfd94d) and the memory test handshake (ffd6324,
runs/mbist_handshake.rst). From then on an RTL change needs a reason from a
report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area or utilization
     - record
   * - first synthesis
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 222,867 cells
     - synthesis.rst
   * - stock floorplan trial
     - ``sbr_bank``
     - placement
     - -109.5
     - -117.6
     - -0.4
     - 
     - 
     - 40%
     - synthesis.rst
   * - stock floorplan trial
     - ``sbr_header``
     - placement
     - -149.6
     - -98.7
     - +3.5
     - 
     - 
     - 54%
     - synthesis.rst
   * - designed floorplan
     - ``sbr_bank``
     - placement, global route
     - +9.6
     - 0
     - 
     - 0
     - 
     - 50.7%
     - ../doc/floorplan.rst
   * - designed floorplan
     - ``sbr_header``
     - placement, global route
     - -17.1
     - -0.33
     - 
     - 0
     - 
     - 54.0%
     - ../doc/floorplan.rst
   * - top, header on the core edge
     - ``sbr_router``
     - placement and repair
     - -128.0
     - -6.28
     - +12.6
     - 
     - 
     - 22,444 cells
     - sbr_router_place.rst
   * - top, header raised by four rows
     - ``sbr_router``
     - placement and repair
     - -63.6
     - -0.14
     - 
     - 
     - 
     - 
     - sbr_router_place.rst
   * - top, partition chains ended on top flops
     - ``sbr_router``
     - placement and repair
     - +25.6
     - 0
     - +15.3 (ideal clocks)
     - 
     - 
     - 22,429 cells
     - sbr_router_place.rst
   * - partition clock trees
     - ``sbr_bank``
     - global route
     - +0.4
     - 0
     - met
     - 0
     - 
     - 
     - sbr_bank_route.rst
   * - partition clock trees
     - ``sbr_header``
     - global route
     - -0.2
     - 
     - met
     - 0
     - 
     - 
     - sbr_header_route.rst
   * - partition GDS and sign-off
     - ``sbr_bank``
     - GDS, ``signoff run``
     - +3.6
     - 0
     - +7.0
     - 0
     - 0
     - 38,314 cells, 55.8%
     - sbr_bank_route.rst
   * - partition GDS and sign-off
     - ``sbr_header``
     - GDS, ``signoff run``
     - -2.1
     - 
     - +0.5
     - 0
     - 0
     - 54,073 cells, 64.4%
     - sbr_header_route.rst
   * - top on views of the routed partitions
     - ``sbr_router``
     - placement and repair
     - +4.9
     - 0
     - +11.7 (ideal clocks)
     - 
     - 
     - 22,153 cells
     - sbr_router_route.rst
   * - top clock tree, feeds on the port registers
     - ``sbr_router``
     - clock tree
     - -7.5
     - -0.01
     - +5.3
     - 
     - 
     - 25,538 cells
     - sbr_router_route.rst
   * - top clock tree, feeds on the port registers
     - ``sbr_router``
     - global route
     - -47.7
     - -0.06
     - +15.0
     - 0
     - 
     - 26,246 cells
     - sbr_router_route.rst
   * - top clock tree, feeds on the port registers
     - ``sbr_router``
     - detailed route, stopped in its second pass
     - 
     - 
     - 
     - 0
     - 9,328 after the first pass
     - 
     - sbr_router_route.rst
   * - rebuild, HB hold cells, port buffers, grid fix
     - ``sbr_bank``
     - GDS after the port net ECO, ``signoff run``
     - +20.0
     - 0
     - +5.6
     - 0
     - 0
     - 34,316 cells, 54.8%
     - partitions_rebuild.rst
   * - rebuild, HB hold cells, port buffers, grid fix
     - ``sbr_header``
     - GDS after the port net ECO, ``signoff run``
     - -0.5
     - -0.001
     - -7.8
     - 0
     - 0
     - 43,942 cells, 62.0%
     - partitions_rebuild.rst
   * - top on the rebuilt partitions, head flops on partition chains
     - ``sbr_router``
     - global route
     - +11.2
     - 0
     - +14.8
     - 0
     -
     - 71%
     - sbr_router_final.rst
   * - top on the rebuilt partitions, head flops on partition chains
     - ``sbr_router``
     - GDS, ``signoff run``
     - -57.3
     - -2.48
     - -348.0 (shift)
     - 0
     - 0
     - 25,552 cells, 70.6%
     - sbr_router_final.rst
   * - header rebuild: gate copies, chains by domain and leaf, strap east of the peer table
     - ``sbr_header``
     - global route
     - +10.2
     - 0
     - +15.0
     - 0
     -
     - 60%
     - sbr_header_rebuild.rst
   * - header rebuild: gate copies, chains by domain and leaf, strap east of the peer table
     - ``sbr_header``
     - GDS after the port net ECO, ``signoff run``
     - +9.4
     - 0
     - +6.6
     - 0
     - 0
     - 37,141 cells, 59.7%
     - sbr_header_rebuild.rst
   * - port tables read with parasitics, RTL chain registers, grid on the bumps, feed trims
     - ``sbr_router``
     - global route, after the feed trim
     - -45.0 (``scan_in[42]``)
     - -0.05
     - +4.9
     - 0
     -
     - 71%
     - sbr_router_closure.rst
   * - port tables read with parasitics, RTL chain registers, grid on the bumps, feed trims
     - ``sbr_router``
     - GDS after the feed and threshold swap ECO, ``signoff run``
     - -37.1 (``scan_in[42]``)
     - -0.04
     - -78.7 (shift, ``scan_in[42]``)
     - 0
     - 0
     - 26,922 cells, 71%
     - sbr_router_closure.rst
   * - rebuilt header in use, ECO scripts again, ``signoff run --record``
     - ``sbr_header``
     - GDS, ``signoff run``: SIGNOFF PASS
     - +9.4
     - 0
     - +6.6
     - 0
     - 0
     - 37,141 cells
     - sbr_header_rebuild.rst
   * - flow-mode clock relation, scan input buffers, head registers at the partition pins, input hold margin
     - ``sbr_router``
     - clock tree, flow's estimate
     - +2.7
     - 0
     - +15.0
     -
     -
     -
     - sbr_router_closure_2.rst
   * - as above, and the slew ECO
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF PASS
     - +4.0
     - 0
     - +5.3
     - 0
     - 0
     - 27,676 cells
     - sbr_router_closure_2.rst
   * - register tree branch balance (trial on the closure 2 placement)
     - ``sbr_router``
     - clock tree, flow's estimate
     - +1.2
     - 0
     - +15.0
     -
     -
     - 228 balance buffers; top registers 90.0 to 23.9 ps of spread at SS
     - clock_balance.rst
   * - port register balance, one round (trial on the closure 2 placement)
     - ``sbr_bank``
     - clock tree, flow's estimate
     - +11.6
     - 0
     - -1.7
     -
     -
     - 50 balance buffers; port registers 46.0 to 23.4 ps at SS
     - clock_balance.rst
   * - port register balance (trial on the rebuilt header's placement)
     - ``sbr_header``
     - clock tree, flow's estimate
     - +10.3
     - 0
     - -1.6
     -
     -
     - 11 balance buffers; port registers 33.6 to 22.7 ps at SS
     - clock_balance.rst
   * - clean run of 60986ed (partitions from 0f9601b, stamps equal), ``signoff run --record``
     - ``sbr_bank``
     - GDS, ``signoff run``: SIGNOFF FAIL
     - +3.0 (func); -704.8 (shift)
     -
     - -2.6
     - 0
     - 0
     - 34,531 cells
     - clean_run_60986ed.rst
   * - as above
     - ``sbr_header``
     - GDS, ``signoff run``: SIGNOFF FAIL
     - +1.0 (func); -905.7 (shift)
     -
     - -9.6 (SS)
     - 0
     - 0
     - 37,489 cells
     - clean_run_60986ed.rst
   * - clean run of 60986ed, on the partitions above
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF FAIL (one slew pin; partitions' verdicts)
     - +8.8
     - 0
     - +2.4
     - 0
     - 0
     - 27,557 cells
     - clean_run_60986ed.rst
   * - clean build of 86c0e6d (second clone)
     - ``sbr_bank``
     - GDS, ``signoff run --record``: SIGNOFF PASS
     - +10.4
     - 0
     - +6.1
     - 0
     - 0
     - 34,406 cells
     - clean_run_60986ed.rst
   * - clean build of 86c0e6d (second clone)
     - ``sbr_header``
     - GDS, ``signoff run --record``: SIGNOFF PASS
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 37,575 cells
     - clean_run_60986ed.rst

   * - clean run of edfd8f2 (bank from c58fbc5, header from 86c0e6d, stamps equal), ``signoff run --record``
     - ``sbr_bank``
     - GDS, ``signoff run``: SIGNOFF PASS; ``--release``: SIGNOFF PASS
     - +15.1
     - 0
     - +8.8
     - 0
     - 0
     - 34,685 cells
     - clean_run_edfd8f2.rst
   * - as above
     - ``sbr_header``
     - GDS, ``signoff run``: SIGNOFF PASS; ``--release``: SIGNOFF PASS
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 37,575 cells
     - clean_run_edfd8f2.rst
   * - clean run of edfd8f2, on the partitions above
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF FAIL (one slew pin; port skew and clock slew at two tail registers)
     - +1.4
     - 0
     - +7.5
     - 0
     - 0
     - 27,074 cells
     - clean_run_edfd8f2.rst
   * - tree stage of ec2a099 on the placement of its first start (scratch, 4 threads)
     - ``sbr_router``
     - clock tree and repair: two tail registers lifted (315.3 and 332.7 ps, median 359.0 ps), registers 337.3 to 374.8 ps at SS; repair_design after the tree split the 252 um scan output net
     - 
     - 
     - 
     - 
     - 
     - 2 lift buffers, 11 repair buffers
     - top_tail_and_slew.rst
   * - repeater ECO of ec2a099 on the routed top of edfd8f2 (8 threads)
     - ``sbr_router``
     - ECO detailed route on the reloaded database: 364, 168, 67, then 545 violations by iteration 33; stopped, and the step taken out (f613c15)
     - 
     - 
     - 
     - 
     - 540
     - 1 repeater
     - top_tail_and_slew.rst
   * - clean run of f613c15 (bank from c58fbc5, header from 86c0e6d, stamps equal), ``signoff run --record``
     - ``sbr_bank``
     - GDS, ``signoff run``: SIGNOFF PASS; ``--release`` at c4731c8: SIGNOFF PASS
     - +15.1
     - 0
     - +8.8
     - 0
     - 0
     - 34,685 cells
     - clean_run_f613c15.rst
   * - as above
     - ``sbr_header``
     - GDS, ``signoff run``: SIGNOFF PASS; ``--release`` at c4731c8: SIGNOFF PASS
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 37,575 cells
     - clean_run_f613c15.rst
   * - clean run of f613c15, top from its floorplan, on the partitions above
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF PASS; ``--release`` at c4731c8: SIGNOFF PASS; own checks: flat timing -10.2 ps at SS on one ``u_bank0`` path, port register skew 3 of 10 boundary corners over
     - +9.3
     - 0
     - +10.6
     - 0
     - 0
     - 27,047 cells
     - clean_run_f613c15.rst
   * - clean run of dcbcf06 (layouts of the clean run of f613c15, ECO stage run again at edc2dab), ``signoff run --record``
     - ``sbr_bank``
     - GDS, ``signoff run``: SIGNOFF PASS, figures equal to f613c15's
     - +15.1
     - 0
     - +8.8
     - 0
     - 0
     - 34,685 cells
     - clean_run_dcbcf06.rst
   * - as above
     - ``sbr_header``
     - GDS, ``signoff run``: SIGNOFF PASS, figures equal to f613c15's
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 37,575 cells
     - clean_run_dcbcf06.rst
   * - clean run of dcbcf06, top from its floorplan with the feed fixes of boundary_feeds.rst
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF FAIL on one slew pin (``u_bank1/scan_in[2]`` 324.2 ps, 320 allowed); own checks: flat timing passes (+7.4 ps SS, +5.0 ps FF hold), port register skew 1 of 10 boundary corners over (``u_header`` 33.1 ps at SS)
     - +5.6
     - 0
     - +8.0
     - 0
     - 0
     - 27,131 cells
     - clean_run_dcbcf06.rst, boundary_feeds.rst
   * - scratch tree and global route on the placement of dcbcf06: ``-max_wire_length 150``, then also ``SKIP_BUFFER_REMOVAL = 1``
     - ``sbr_router``
     - global route; not in the flow
     - -147.1 (second trial, flow's reading, ``scan_out[40]``)
     - -0.14
     - 
     - 
     - 
     - 
     - clean_run_dcbcf06.rst
   * - scratch global route of the dcbcf06 tree stage with the hook of f680c9e (repair after the setup repair)
     - ``sbr_router``
     - global route; 45 buffers on 45 nets, no two-pin net over 150 um
     - 
     - -0.03
     - 
     - 
     - 
     - 
     - clean_run_dcbcf06.rst
   * - trim model against the check, on the routed top of dcbcf06: midpoint x 1.05 (before faf5a93) and late arrival (faf5a93)
     - ``sbr_router``
     - scratch session, no change to the layout: the late reading gives the check's worst at 10 of 10 boundary corners (header at SS 33.1 ps; the old reading 26.7 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - boundary_feeds.rst
   * - clean run of faf5a93 (layouts kept to routing, ECO stage run again at faf5a93), ``signoff run --record``
     - ``sbr_bank``
     - GDS, ``signoff run``: SIGNOFF PASS, figures equal to f613c15's; ``--release`` at 40b98fe: SIGNOFF PASS, 28 checks
     - +15.1
     - 0
     - +8.8
     - 0
     - 0
     - 34,685 cells
     - release_1_0.rst
   * - as above
     - ``sbr_header``
     - GDS, ``signoff run``: SIGNOFF PASS, figures equal to f613c15's; ``--release`` at 40b98fe: SIGNOFF PASS, 28 checks
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 37,575 cells
     - release_1_0.rst
   * - clean run of faf5a93 (release 1.0), top from its floorplan with the fixes of f680c9e and faf5a93
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF PASS; ``--release`` at 40b98fe: SIGNOFF PASS, 29 checks, record 20 of 20; own checks all pass: flat timing +0.5 ps SS setup, +5.0 ps FF hold; port register skew 10 of 10 boundary corners within 27.9 ps; run verdict SIGNOFF PASS at every level, and every project check passed
     - +0.5
     - 0
     - +9.6
     - 0
     - 0
     - 27,073 cells
     - release_1_0.rst, boundary_feeds.rst
   * - clean run of a036526 (release 1.0.1, the budget table), over two sessions from its stage stamps; layouts of 4b21b3e, ``--record``
     - ``sbr_bank``
     - GDS, ``signoff run``: SIGNOFF PASS, 27 checks; ``--release`` with its own ``--out``: SIGNOFF PASS, 29 checks
     - +18.2
     - 0
     - +7.4
     - 0
     - 0
     - 34,199 cells
     - release_1_0_1.rst
   * - as above
     - ``sbr_header``
     - GDS after 5 h 2 min of detailed route, ``signoff run``: SIGNOFF PASS, 27 checks; ``--release``: SIGNOFF PASS, 29 checks; figures equal to release 1.0's
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 37,575 cells
     - release_1_0_1.rst
   * - as above
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF FAIL on slack (hold -2.0 ps at SS, 3 block scan inputs into head registers); own checks: budget check PASS (76 groups within, 8 untimed), flat timing fails in shift at FF (-11.5 ps at ``u_bank2/scan_in[0]``), port register skew fails at SS (``u_bank0`` 34.6 ps, ``u_header`` 31.5 ps); run verdict NOT SIGNED OFF, 3 of 18 steps
     - +18.9
     - 0
     - -2.0
     - 0
     - 0
     - 28,354 cells
     - release_1_0_1.rst
   * - hold swaps at both corners (1797e9c), scratch session on the routed top of 4b21b3e
     - ``sbr_router``
     - ECO's own reading, no sign-off run: SS hold -1.6 to +3.6 ps with 3 swaps, FF hold +1.7 ps (no cell left to swap), setup +18.9 ps
     - +18.9
     - 
     - +1.7
     - 
     - 
     - 
     - release_1_0_1.rst
   * - clean run of e86e4b9 (the memory test handshake mend, ffd6324, with the hold derate of 52f5a3e), every level from an empty build, ``--record``
     - ``sbr_bank``
     - GDS, ``signoff run``: SIGNOFF PASS, 27 checks; figures equal to the build of 6ed9d0f
     - +18.2
     - 0
     - +7.4
     - 0
     - 0
     - 
     - mbist_handshake.rst
   * - as above
     - ``sbr_header``
     - GDS after 1 h 54 min of detailed route, ``signoff run``: SIGNOFF PASS, 27 checks; figures equal to the build of 6ed9d0f
     - +3.3
     - 0
     - +5.4
     - 0
     - 0
     - 
     - mbist_handshake.rst
   * - as above
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF PASS, 28 checks; of the run's 18 steps (three sign-off runs and 15 project checks) 16 pass; flat timing fails in shift at FF (-2.7 ps at ``u_bank2/scan_in[0]``), port register skew fails at SS (``u_header`` 34.3 ps, ``u_bank1`` 30.1 ps); run verdict NOT SIGNED OFF, 2 of 18 steps
     - +1.7
     - 0
     - +8.1
     - 0
     - 0
     - 27,690 cells
     - mbist_handshake.rst

   * - tree stage trials on the placement of e86e4b9 (views from the partitions' tree-stage databases): 97th percentile, latest register with and without the last root delay
     - ``sbr_router``
     - global route; best reachable port skew 18.5-32.6, 24.9-26.3 and 16.3-26.4 ps at SS; hold buffers at the tree 3,104, 1,742 and 1,701
     - 
     - 
     - 
     - 
     - 
     - 
     - top_tree_balance.rst
   * - build of 5971e8d (tree balanced to the latest register, scan input delay cells), partitions from an empty build, ``--record``
     - ``sbr_router``
     - GDS after four ECO steps, ``signoff run``: SIGNOFF PASS, 28 checks; all 18 steps pass, port skew 20.9-27.8 ps (SS) and 18.2-29.2 ps (FF); run verdict SIGNOFF PASS at every level, and every project check passed
     - +13.7
     - 0
     - +3.9
     - 0
     - 0
     - 27,713 cells
     - top_tree_balance.rst

The trials on the stock floorplan ran on the RTL before its port buffers
were rebuilt, so their port paths are not comparable with the later runs.

CI times
--------

Each row is ``.ci/run`` on a clean clone of the commit named, on this
machine. From 0f9601b on, the environment was empty apart from PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE, with an empty HOME.

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - beside it
   * - 0728961
     - 22 min 32 s
     - two layouts being routed
   * - 23df400
     - 16 min 16 s
     - the top being placed and routed
   * - 32f860c
     - 16 min 55 s
     -
   * - 0f9601b
     - 18 min 28 s
     - both partitions being routed
   * - 395dab8
     - 18 min 54 s
     - a sign-off run and a partition's detailed route
   * - ba0262a
     - 18 min 24 s
     - a top sign-off run
   * - e039666
     - 17 min 54 s
     - a top layout run
   * - 517c147
     - 18 min 2 s
     -
   * - dcbcf06
     - 22 min 36 s
     - the top's detailed route
   * - f680c9e
     - 21 min 0 s
     -
   * - faf5a93 (release 1.0)
     - 20 min 9 s
     - the partitions' ECO stages and sign-off
   * - 0dd807d
     - 23 min 37 s
     - the three ``--release`` runs of release 1.0
   * - 71b9a18
     - 28 min 57 s
     - a partition's detailed route
   * - 62682c7
     - 29 min 31 s
     - the project checks of the release 1.0.1 run
   * - ee5687d
     - 33 min 32 s
     - the partitions' ECO stages, a top tree-stage trial and an ECO trial
   * - ad5330d
     - 19 min 54 s
     - both partitions' detailed routes
   * - e86e4b9
     - 22 min 42 s
     - both partitions' layouts of the run of e86e4b9
   * - baec749
     - 21 min 56 s
     - the end of the run of e86e4b9
   * - 5971e8d
     - 16 min 58 s
     - the top's layout of the build of 5971e8d
