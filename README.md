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

**Not signed off.** `sbr_bank` has SIGNOFF PASS. The header that the top
is built on ends SIGNOFF OPEN on its four rows in signoff/pending. The top's
last whole run ends SIGNOFF FAIL on one check, levels, because it read the
header's report while the header's own run was rewriting it. Every other
top check passes or is open on its row in signoff/pending, and levels run
alone afterwards is open. The rebuilt header (runs/sbr_header_rebuild.rst) passes all four
of the old header's misses in a run of its own, but the top has not yet been
built on it. Figures here come from the layouts and sign-off runs of commit eadcd99
(runs/sbr_router_closure.rst) and the runs named in runs/runs.rst. RTL freeze is declared at commit c49306f. The one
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
| four-state reset check (Icarus) | passes, in CI |
| constraints for func, shift, mbist at every level | early sign-off passes at every level, in CI |
| scan shift and capture simulations, final netlists | shift passes at every level; capture passes at the bank and the top, and fails at the header the top is built on (u_peer's upper write data has no bypass flops there; the rebuilt header keeps them) |
| `sbr_bank` | GDS, SIGNOFF PASS |
| `sbr_header` (as in the top) | GDS, SIGNOFF OPEN on four listed items |
| `sbr_header`, rebuilt | GDS; setup, hold, slew and IR pass in its own run; not yet in the top |
| `sbr_router` | GDS; last whole run FAIL on levels only (see above), every other check pass or open on the items below |
| flat timing across the levels | every boundary meets setup at SS and hold at FF in func and mbist |
| port register skew (own check, 30 ps) | fails on 4 of 5 boundaries at SS and 3 of 5 at FF, worst 84 ps, from the partition chains' head registers |
| IR sum of the levels | passes: VDD 1.94%, VSS 1.93% (3% allowed) |

Open sign-off items, each in signoff/pending with its figure:

| item | figure | cause |
| --- | --- | --- |
| `sbr_header` setup, hold, slew, IR | -0.5 ps, -7.8 ps, 325 ps, 0.60% | the header before its rebuild; the rebuilt header reads +9.4 ps, +6.6 ps, 278 ps and 0.41% |
| `sbr_router` setup, SS | -37.1 ps, one endpoint | `scan_in[42]` reaches the SI pin of a `tck` register with no buffer, and the clk-to-tck bound counts the port's input delay from the clk registers' mean |
| `sbr_router` hold | -10.2 ps at FF (56 input endpoints), -78.7 ps in shift at SS (`scan_in[42]`) | input registers clocked after the mean once the feed trims moved the tree after hold repair; the `tck` chain head has no buffer |
| `sbr_router` port buffer | `scan_in[42]` | as above |
| `sbr_router` port register skew | 81.5 ps at SS (50 allowed), 2 of 807 registers | the partition chains' head registers are clocked about 80 ps after the mean |

The next top build takes the rebuilt header's views, gives the `tck`-led
chain's scan input a port buffer and a hold check in the flow's own mode,
clocks the chain head registers near the boundary mean, and repairs hold
after the global-route feed trim.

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
| scan chains within 110% of the mean | 110% | bank 745/744.1, header 1,392/1,392, top own chains 538/537.4 | floorplan check, scan shift simulation |
| setup, sign-off, SS | 0 | bank +20.0, header -0.5 (rebuilt +9.4), top -37.1 ps (one scan input; every register path meets setup) | runs/sbr_router_closure.rst, runs/sbr_header_rebuild.rst |
| hold, sign-off, every corner | 0 | bank +5.6, header -7.8 (rebuilt +6.6), top -78.7 ps (shift, `scan_in[42]`) and -10.2 ps (FF, input ports) | as above |
| static IR drop | 3% in all (0.5% per partition, 2.5% top) | bank 0.46%, header 0.60% (rebuilt 0.48%), top 1.34% VDD, 1.46% VSS | `signoff run` ir |
| placed cells | 115,000 planned | 208,128: bank 34,316 (four copies), header 43,942, top 26,922 (171,178 synthesized) | sign-off placement |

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
this machine, while two layouts were being routed beside it.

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
