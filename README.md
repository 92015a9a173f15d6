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

![routed top level](runs/sbr_router_route.png)

The top level routed on its partitions: four banks along the north edge,
the spine of top logic below them and the header partition on the south
edge over the MN and SN pins.

## State

**Not signed off.** `sbr_bank` has SIGNOFF PASS; `sbr_header` and
`sbr_router` end SIGNOFF OPEN, on the items listed in signoff/pending. Figures here come
from commit 0469b66 and the runs named in runs/runs.rst. RTL freeze is
declared at commit c49306f, the last change to rtl/; an RTL change now
needs a reason from a report, a review or a failing test.

Every level is routed to GDS and has had a whole `signoff run` in every
mode, the scan shift simulation has run at every level, and flat timing has
run across the hierarchy.

| item | state |
| --- | --- |
| specification, interface, review table (doc/) | written |
| reference model and generated cases (model/, tests/cases/) | written, self-checks pass |
| Murphi models of the messages and the bank pipeline | pass (`make model`, outside CI) |
| RTL of every level at full size (rtl/) | frozen at c49306f |
| testbench (tb/), 9 runs | pass on RTL, and in gate simulation at every level |
| mutants | top draw 26 of 30 and 17 of 20, in CI; `sbr_bank`'s own draw 29 of 30 |
| coverage | 98.1% of lines, 97.8% of branches over every level, in CI |
| four-state reset check (Icarus) | passes, in CI |
| constraints for func, shift, mbist at every level | early sign-off passes at every level, in CI |
| floorplans, pins, power grids, scan chains | designed, held by `scripts/check_floorplan.py` |
| scan shift simulation, final netlists | passes at every level (48 chains at the top, 39,247 flops) |
| `sbr_bank` | GDS, SIGNOFF PASS |
| `sbr_header` | GDS, SIGNOFF OPEN on four listed items |
| `sbr_router` | GDS, SIGNOFF OPEN on the items listed below |
| flat timing | runs; -83.9 ps setup (SS) and -17.5 ps hold (FF) across boundaries |
| port register skew | runs; 4 of 5 boundaries over 30 ps at SS |
| IR sum of the levels | runs; VDD 8.9%, VSS 5.3% (3% allowed) |

Open sign-off items, each in signoff/pending with its figure:

| item | figure | cause |
| --- | --- | --- |
| `sbr_header` setup, SS | -0.5 ps, one port path | the flow read +6.6 ps at global route |
| `sbr_header` hold | -7.8 ps at FF, one scan input | its gated payload domain is clocked about 100 ps after the mean |
| `sbr_header` slew, SS | one pin at 325 ps (320 allowed) | |
| `sbr_header` IR drop | 0.60% (0.5% allowed) | rows east of the peer table are 4.6 um from a strap |
| `sbr_router` setup and func hold | -57.3 ps setup at SS (165 endpoints); -9.2 ps hold on scan inputs | the partition clock feeds were balanced on placement parasitics, and the extracted clocks are about 130 ps faster |
| `sbr_router` shift hold | -348 ps into the MBIST request synchronizer, -193 ps at `scan_out[47]` | the `tck` tree (about 75 ps) meets the `clk` tree (about 355 ps) in shift, where both run from the shift clock |
| `sbr_router` slew | 118 pins over 320 ps at SS | not repaired after routing |
| `sbr_router` equivalence and RTL | 40 partition scan inputs differ with `scan_en` at 0 | each partition chain now begins on a top flop |
| `sbr_router` IR drop | 8.3% VDD, 4.8% VSS (2.5% allowed) | fed from nine M9 pin shapes a supply |

## Targets and results

Figures from the testbench come from `signoff run signoff/sbr_router.toml`
on the commit above. Sign-off figures are from the runs in runs/signoff.csv
and the run records named in runs/runs.rst.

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
| scan chains within 110% of the mean | 110% | bank 745/744.1, header 1,392/1,392, top 528/527.4 | floorplan check, scan shift simulation |
| setup, sign-off, SS | 0 | bank +20.0, header -0.5, top -57.3 ps | runs/partitions_rebuild.rst, runs/sbr_router_final.rst |
| hold, sign-off, every corner | 0 | bank +5.6, header -7.8, top -348.0 ps (shift, `tck` into `clk`) | as above |
| static IR drop | 3% in all (0.5% per partition, 2.5% top) | bank 0.46%, header 0.60%, top 8.3% | `signoff run` ir |
| placed cells | 115,000 planned (corrected to about 201,000 synthesized) | 206,758: bank 34,316 (four copies), header 43,942, top 25,552 | sign-off placement |

## Use

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (about 20 minutes) |
| `make bench` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerate tests/cases from the reference model |
| `make signoff` | every level from a clean checkout to GDS, then sign-off (hours) |
| `make handoff` | collect GDS, LEF, Liberty, netlist, SPEF and SDC of every level in build/handoff |

CI runs `.ci/run`, which installs its packages and calls `make test`: the
project's own checks, `signoff run --only lock,design,bench` at every level,
mutants and coverage at the top (their draw and their count cover every
module), synthesis and `signoff run --early` of every level, and `sbr_bank`
through global placement with its floorplan check and early sign-off. A
clean clone with an empty HOME passed it in 19 min 19 s on this machine.

`make signoff` builds every level to GDS (partitions, their ECO stage,
views and port tables, then the top), runs `signoff run` at every level
and the project's own checks: the scan shift simulation of each level,
the four-state check, flat timing, port register skew and the IR sum. It
ends with one verdict line. Threads are pinned (6 for each partition, 8 for
the top, 4 for sign-off), so a rebuild repeats the runs.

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
| runs/ | run table, run records, layout pictures and sign-off figures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Verilator, Icarus Verilog, Python 3.11, and rumur
(Murphi, the Debian package) for `make model`.
