# crestview-SBR: split-bearer router

The split-bearer router of a 5G central-unit offload chip. It takes the
packets of 512 split bearers from the SDAP/QoS neighbor, assigns each a PDCP
COUNT and an NR-U sequence number on the master (MN) or secondary (SN) leg,
builds the PDCP, NR RAN container and GTP-U/UDP/IPv4 headers, and sends the
packet on the MN or SN egress stream. Delivery-status reports from the
transport neighbor steer the leg choice. It is built in ASAP7 at 1.0 GHz as
three hardened levels: the top `sbr_router`, four bank partitions `sbr_bank`
(six SRAMs each) and one header partition `sbr_header` (three SRAMs), 27
SRAM macros in all.

![placed top level](runs/sbr_router_place.png)

The top level placed from the partitions' views: four banks along the north
edge, the spine of top logic below them and the header partition on the
south edge over the MN and SN pins.

## State

**Not signed off.** No level has a sign-off run yet. The trial netlist is
complete: specification, reference model, Murphi models, full RTL, testbench,
constraints, and every level placed on its designed floorplan. The
partitions are through clock tree and global route; routing, GDS and
sign-off are open.

| item | state |
| --- | --- |
| specification, interface, review table (doc/) | written |
| reference model and generated cases (model/, tests/cases/) | written, self-checks pass |
| Murphi models of the messages and the bank pipeline | pass (`make model`, outside CI) |
| RTL of every level at full size (rtl/) | written |
| testbench (tb/), 9 runs | pass on RTL and on the partitions' synthesized and placed netlists (gate simulation) |
| mutants, coverage | 26 of 30 and 17 of 20 caught; coverage passes (not yet in CI, which adds it at RTL freeze) |
| four-state reset check (Icarus) | passes |
| constraints for func, shift, mbist at every level | early sign-off passes at every level |
| floorplans, pins, power grids, scan chains | designed, held by `scripts/check_floorplan.py` |
| sbr_bank, sbr_header | clock tree and global route, no overflow |
| sbr_router | placed and repaired, +25.6 ps setup (estimate) |
| detailed routing, GDS, sign-off, flat timing, IR drop | open |
| RTL freeze | not declared |

## Targets and results

Figures from the testbench come from `signoff run signoff/sbr_router.toml
--only lock,design,bench` on the commit that carries this README. Placement
figures are estimates from the runs named (typical-only SRAM models,
placement parasitics), listed in runs/runs.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| latency, first ingress to first egress beat | 21 cycles | 17 | bench `test=workload` |
| 64-byte packets, one leg | 4.0 cycles each | 4.00 | bench `test=workload` |
| 1,500-byte packets, one leg | 49.0 cycles each | 49.00, and 49.00 after a 20-cycle stall | bench `test=workload` |
| same bearer on consecutive cycles | every cycle | 1.00 cycles per packet | bench `test=workload` |
| march over all 27 instances | 20,000 cycles | 2,659 | bench `test=mbist` |
| fail flag per instance | one each | faults in every memory type raise only their flags | bench `test=mbist_fault` (2 runs) |
| SLVT share | 35% of cells | bank 12.3%, header 7.8%, top 13.7% | synthesis in CI |
| starting utilization | bank 52%, header 54% | 50.7%, 54.0% | floorplan check |
| plain channels | 12 um | 11.43 um | floorplan check |
| scan chains within 110% of the mean | 110% | bank 745/744.1, header 1,393/1,393 | floorplan check, scan shift simulation |
| setup, slow corner, placed | within 50 ps (trial) | bank +9.6, header -17.1, top +25.6 ps | runs/runs.rst |
| setup and hold in all modes, SS and FF | 0 | not run | |
| static IR drop | 3% per rail | not run | |
| planned size | 115,000 placed cells | about 201,000 synthesized | runs/synthesis.rst; the plan is corrected in the specification |

Each partition's scan chain ends at the top on a top flop near its
scan_out port, so the 400 um wire from the west banks to the test pins is a
full-cycle path. That took the top from -63.6 ps to +25.6 ps.

## Use

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (about 20 minutes) |
| `make bench` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerate tests/cases from the reference model |
| `make signoff` | every level from a clean checkout to GDS, then sign-off (hours) |

CI runs `.ci/run`, which installs its packages and calls `make test`: the
project's own checks, `signoff run --only lock,design,bench` at every level,
mutants at the top (their draw covers every module), synthesis and
`signoff run --early` of every level, and `sbr_bank` through global placement
with its floorplan check and early sign-off.

## Documents

| page | contents |
| --- | --- |
| doc/specification.rst | the plan: levels, data flow, latency, clocks, floorplan, power, budgets |
| doc/interface.rst | ports, formats, registers and behaviour, to verify from |
| doc/partitions.rst | partition ports and the bank pipeline rules |
| doc/design_review.rst | review findings with their fixes and tests |
| doc/models.rst | the Murphi models |
| doc/verification.rst | testbench runs and cases |
| doc/floorplan.rst, doc/dft.rst | floorplans, power grids, scan |
| doc/integration.rst | notes for chip integration |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Verilator, Icarus Verilog, Python 3.11, and rumur
(Murphi, the Debian package) for `make model`.
