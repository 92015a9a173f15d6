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

**Every level has SIGNOFF PASS; one project check is open and no release run was made.** In the layouts
built on commit 4c9d8ea (its last flow change) every level ends `signoff run` with SIGNOFF PASS:
`sbr_bank` (runs/partitions_rebuild.rst), `sbr_header` (the rebuilt header,
runs/sbr_header_rebuild.rst, "In use") and `sbr_router` (runs/sbr_router_closure_2.rst),
each recorded in runs/signoff.csv, and signoff/pending is empty. The
project's own checks pass on these layouts except the port register skew
check, whose 30 ps budget per boundary five of five boundaries miss, and
the hand-off's port budgets disagree with the partitions' own port
constraints on six groups (see below). These are runs of the separate levels on this machine, not the
release run: no `make signoff` from a clean checkout has been run, and
release 1.0 is not made. RTL freeze is declared at commit c49306f. The one
RTL change since then, the head and tail registers of the partition chains
at the top (9bfd94d), has its reason in doc/dft.rst.

| item | state |
| --- | --- |
| specification, interface, review table (doc/) | written |
| reference model and generated cases (model/, tests/cases/) | written, self-checks pass |
| Murphi models of the messages and the bank pipeline | pass (`make model`, outside CI) |
| RTL of every level at full size (rtl/) | frozen at c49306f, with one change at the top (9bfd94d) |
| testbench (tb/), 10 runs | pass on RTL, and in gate simulation at every level |
| mutants | top draw 29 of 30 and 17 of 20, in CI |
| coverage | over 98% of lines and branches, in CI |
| four-state reset check (Icarus) | passes, in CI and on the final layouts |
| constraints for func, shift, mbist at every level | early sign-off passes at every level, in CI |
| scan shift and capture simulations, final netlists | pass at every level |
| `sbr_bank` | GDS, SIGNOFF PASS |
| `sbr_header` | GDS, SIGNOFF PASS |
| `sbr_router` | GDS, SIGNOFF PASS |
| flat timing across the levels | every boundary meets setup at SS and hold at FF in func and mbist; the whole flat design reads hold -1.3 ps at FF on one top input path (see below) |
| port register skew (own check, 30 ps) | fails on 5 of 5 boundaries at both corners, worst 63.4 ps at SS |
| IR sum of the levels | passes: VDD 2.29%, VSS 2.43% (3% allowed) |
| release 1.0 (`make signoff` from a clean clone) | not run |
| `make handoff` on these layouts | runs: 44 files in its manifest, MBIST on the final netlists passes; its port budget step reports 24 of 80 group budgets over the partitions' own constraints, every flat slack of those groups positive (doc/integration.rst) |

Open items:

| item | figure | cause |
| --- | --- | --- |
| port register skew, own check | 5 of 5 boundaries over 30 ps; worst 51.4 to 63.4 ps at SS and 49.1 to 62.4 ps at FF | the top's register tree spreads about 100 ps along the spine (`u_dispatch` request registers about 60 ps after the boundary means, `u_merge` registers from 50 ps before to 55 ps after); sign-off's own port skew check (50 ps) passes |
| flat hold at a top input (flat check reads only boundaries) | -1.3 ps at FF in func and mbist, `scan_in[23]` into its chain's head register `scan_head_q[23]` | a top port path, not a boundary: in the flat run the port's input delay counts from the mean clock arrival of the registers of both levels (323.2 ps at FF) instead of the top's own (about 348 ps), and this head register is clocked at 368.5 ps; the top's own sign-off meets it |
| rebuild from a clean checkout | not run | the header's clock tree and global route ran at 2 threads, and the top's clock tree and routing ran again from its placement after a flow-mode constraint fix, so a clean rebuild at the pinned threads may give other layouts |
| partition port budgets | 24 of 80 groups over the partitions' 650 ps / 0 ps constraints (worst: header descriptor outputs late by 72.0 ps) | the partitions were built to 650 ps; flat timing passes on every boundary, so the budgets and the partitions' own constraints disagree; the partitions were not rebuilt to the budgets |
| release 1.0 | not made | needs `signoff run --release` at every level and a `make signoff` from a clean clone |

## Targets and results

Figures from the testbench come from `signoff run signoff/sbr_router.toml`
on the commit above. Sign-off figures are from the runs in runs/signoff.csv
and the run records named in runs/runs.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| latency, first ingress to first egress beat | 21 cycles | 17 | bench `test=workload` |
| 64-byte packets, one leg | 4.0 cycles each | 4.00 | bench `test=workload` |
| 1,500-byte packets, one leg | 49.0 cycles each | 49.00, and 49.00 after a 20-cycle stall | bench `test=workload` |
| same bearer on consecutive cycles | 1.0 cycle per packet | 1.00 | bench `test=workload` |
| march over all 27 instances | 20,000 cycles | 2,659, on RTL and on the final netlists | bench `test=mbist`, `make mbist-gatesim` |
| fail flag per instance | one each | faults in every memory type raise only their flags | bench `test=mbist_fault` (2 runs) |
| test-mode read data | the bypass register's word | matches in every memory | bench `test=test_mode`, scan capture simulation |
| SLVT share | 35% of cells | bank 12.3%, header 7.8%, top 13.7% | synthesis in CI |
| die area | bank 18,000, header 20,400, top 140,000 um2 | 17,908, 20,189, 138,642 um2 | `signoff run` goals |
| starting utilization | bank 52%, header 54% | 50.7%, 54.0% | floorplan check |
| scan chains within 110% of the mean | 110% | bank 745/744.1, header 1,408/1,408, top own chains 538/537.4 | floorplan check, scan shift simulation |
| setup, sign-off, SS | 0 | bank +20.0, header +9.4, top +4.0 ps | runs/partitions_rebuild.rst, runs/sbr_header_rebuild.rst, runs/sbr_router_closure_2.rst |
| hold, sign-off, every corner | 0 | bank +5.6, header +6.6, top +5.3 ps | as above |
| static IR drop | 3% in all (0.5% per partition, 2.5% top) | bank 0.46%, header 0.48%, top 1.86% VDD, 1.94% VSS (fed at the bumps) | `signoff run` ir |
| placed cells | 115,000 planned | 202,081: bank 34,316 (four copies), header 37,141, top 27,676 (171,509 synthesized: 29,470 a bank, 32,367 the header, 21,262 the top) | sign-off size and placement |

## Use

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (about 20 minutes) |
| `make bench` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerate tests/cases from the reference model |
| `make signoff` | every level from a clean checkout to GDS, then sign-off (hours) |
| `make handoff` | collect GDS, LEF, Liberty, netlist, SPEF and SDC of every level, the port budgets, the memory test log and a manifest in build/handoff |
| `make wire-estimates` | compare the flow's wire estimates with each level's sign-off extraction |

CI runs `.ci/run`, which installs its packages and calls `make test`: the
project's own checks, `signoff run --only lock,design,bench` at every level,
mutants and coverage at the top (their draw and their count cover every
module), synthesis and `signoff run --early` of every level, and `sbr_bank`
through global placement with its floorplan check and early sign-off. A
clean clone of commit 0728961 with an empty HOME passed it in 22 min 32 s on
this machine, while two layouts were being routed beside it. A clean clone of commit 23df400 passed it in 16 min 16 s, with the top being placed and routed beside it, and a clean clone of commit 32f860c in 16 min 55 s.

`make signoff` builds every level to GDS (partitions, their ECO stage,
views and port tables, then the top), runs `signoff run` at every level
and the project's own checks: the scan shift and scan capture simulations
of each level, the four-state check, flat timing, port register skew and the
IR sum. It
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
