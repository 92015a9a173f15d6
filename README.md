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

**Not signed off.** Figures here are from commit f1024fd and the runs named
in runs/runs.rst. The trial netlist is complete: specification, reference
model, Murphi models, full RTL, testbench, constraints, and every level
placed on its designed floorplan. Both partitions are routed to GDS and have
had a whole sign-off run; the top is through clock tree and global route.

| item | state |
| --- | --- |
| specification, interface, review table (doc/) | written |
| reference model and generated cases (model/, tests/cases/) | written, self-checks pass |
| Murphi models of the messages and the bank pipeline | pass (`make model`, outside CI) |
| RTL of every level at full size (rtl/) | written; RTL freeze not declared |
| testbench (tb/), 9 runs | pass on RTL, and in gate simulation on both partitions' synthesized and final netlists |
| mutants at the top (draw over every module) | 26 of 30 and 17 of 20 caught, in CI |
| coverage | passes (run by hand; joins CI at RTL freeze) |
| four-state reset check (Icarus) | passes, in CI |
| constraints for func, shift, mbist at every level | early sign-off passes at every level, in CI |
| floorplans, pins, power grids, scan chains | designed, held by `scripts/check_floorplan.py` |
| `sbr_bank` | GDS; sign-off OPEN on two listed items (below) |
| `sbr_header` | GDS; sign-off OPEN on four listed items (below) |
| `sbr_router` | global route, no overflow, -47.7 ps on two scan inputs of `u_bank0`; detailed route not finished, no GDS |
| flat timing, port skew at the top, IR sum | scripts written, not run on final data |

Open sign-off items, each in signoff/pending with its figure:

| item | figure | cause |
| --- | --- | --- |
| `sbr_bank` electrical | 4 scan_out ports unbuffered | the scan stitch joins them to logic nets; the flow now buffers them, not rebuilt |
| `sbr_bank` mutants (own draw) | 24 of 30 caught | the testbench needs tests for the bank-only draw |
| `sbr_header` electrical | 3 scan ports unbuffered | as for the bank |
| `sbr_header` setup, SS | -2.1 ps, one endpoint | the flow repaired to 0 ps; a 10 ps margin is now set, not rebuilt |
| `sbr_header` IR drop, VDD | 3.16% (0.5% allowed) | one rail row under the peer table's halo has no M5 strap |

## Targets and results

Figures from the testbench come from `signoff run signoff/sbr_router.toml
--only lock,design,bench` on commit f1024fd. Placement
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
| setup and hold, sign-off, SS and FF | 0 | bank +3.6 / +7.0 ps, header -2.1 / +0.5 ps; top not run | `signoff run`, runs/signoff.csv |
| static IR drop | 3% per rail (0.5% per partition) | bank 0.46%, header 3.16%; top not run | `signoff run` ir |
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
