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

![routed top level](runs/sbr_router_release.png)

The top level routed on its partitions, from the clean run of dcbcf06: four
banks along the north edge, the spine of top logic below them and the
header partition on the south edge over the MN and SN pins.

## State

**Not signed off: release 1.0 is not made.** The fourth clean-clone `make
signoff` (runs/clean_run_dcbcf06.rst, commit dcbcf06, recorded in
runs/signoff.csv at e97e2d0) ends NOT SIGNED OFF, 2 of 17 steps:

* `sbr_router`: SIGNOFF FAIL from the machine's `signoff`, on one pin's
  slew: `u_bank1/scan_in[2]` at 324.2 ps at SS, 320 ps allowed (func, shift
  and mbist). Its net runs 194 um from one BUFx12f, because the setup repair
  after global routing took out the repeater that the tree stage's repair
  had placed. Every other sign-off check of the top passes. The fix
  (f680c9e, a repair after that one) was judged at global route only.
* port register skew (own check, 30 ps per boundary), 1 of 10 boundary
  corners: `u_header` at SS, 33.1 ps. The feed trim read it as 26.7 ps,
  because it read a scaled midpoint of the early and late clock arrivals
  where the check reads the late one; commit faf5a93 reads the late
  arrival (runs/boundary_feeds.rst), not yet through a full run.

`sbr_bank` and `sbr_header` give SIGNOFF PASS, with the same figures as in
the clean run of f613c15. Flat timing now passes (it missed by 10.2 ps in
the clean run of f613c15), and port register skew went from 3 of 10
corners over to 1. The causes and fixes are in runs/boundary_feeds.rst.
The clean run of f613c15 (runs/clean_run_f613c15.rst) remains the last
run in which the `signoff` command passed at all three levels, with
`--release` runs at c4731c8; its top failed the two own checks that this
run fixed or improved.

The figures in the tables below are from the clean run of dcbcf06 unless a
row says otherwise. RTL freeze is declared at commit c49306f; the one RTL
change since, the head and tail registers of the partition chains at the
top (9bfd94d), has its reason in doc/dft.rst.

| item | state |
| --- | --- |
| specification, interface, review table (doc/) | written |
| reference model and generated cases (model/, tests/cases/) | written, self-checks pass |
| Murphi models of the messages and the bank pipeline | pass (`make model`, outside CI) |
| RTL of every level at full size (rtl/) | frozen at c49306f, with one change at the top (9bfd94d) |
| testbench (tb/), 10 runs | pass on RTL, and in gate simulation at every level |
| mutants | top draw 29 of 30 and 17 of 20, in CI |
| coverage | over 98% of lines and branches, in CI |
| four-state reset check (Icarus) | passes, in CI and in the clean run of dcbcf06 |
| constraints for func, shift, mbist at every level | early sign-off passes at every level, in CI |
| scan shift and capture simulations, floorplan checks | pass at every level in the clean run of dcbcf06 |
| `sbr_bank` | clean run of dcbcf06 (layout of c58fbc5, ECO stage run again at edc2dab): SIGNOFF PASS; `--release` at c4731c8 on the layout of the clean run of f613c15, before that ECO stage ran again: SIGNOFF PASS |
| `sbr_header` | clean run of dcbcf06 (layout of 86c0e6d, ECO stage run again at edc2dab): SIGNOFF PASS; `--release` at c4731c8 on the layout of the clean run of f613c15, before that ECO stage ran again: SIGNOFF PASS |
| `sbr_router` | clean run of dcbcf06: SIGNOFF FAIL, electrical, one pin's slew (324.2 ps, 320 allowed); setup +5.6 ps, hold +8.0 ps, shift setup +751.5 ps, sign-off port skew 26.8 ps, clock slew 27.5 ps, IR 1.96%, 265.6 mW, 27,131 placed cells. The clean run of f613c15 gave SIGNOFF PASS (runs/clean_run_f613c15.rst) |
| flat timing across the levels | passes in the clean run of dcbcf06: SS setup +7.4 ps (`u_bank3`), `u_bank0` +141.3 ps (missed by 10.2 ps at f613c15); FF hold +5.0 ps, every boundary +12.0 ps or more |
| port register skew (own check, 30 ps) | fails in the clean run of dcbcf06 on 1 of 10 boundary corners: `u_header` 33.1 ps at SS; the banks 27.3 to 29.8 ps at SS and 22.2 to 26.9 ps at FF, the header 20.8 ps at FF |
| IR sum of the levels | passes in the clean run of dcbcf06: VDD 2.31%, VSS 2.42% (3% allowed) |
| SLVT share (35% of cells) | passes in the clean run of dcbcf06: block 6.3% |
| partition port budgets | the partitions' constraints take the block's budgets by group (doc/integration.rst); the bank's `rsp_ready` has 450 ps outside |
| hand-off views | not made for the clean run of dcbcf06; `make handoff` on the layouts of the clean run of f613c15: 44 files with sizes and checksums in its manifest (build/handoff, not committed); memory test on the final netlists 3 of 3 runs; port budgets: 5 of 80 groups over the partitions' constraints, worst the bank's `fbq_ready` at 739.9 ps against 655 ps (doc/integration.rst) |
| release 1.0 | not made (runs/clean_run_dcbcf06.rst) |

Open items:

| item | figure | cause |
| --- | --- | --- |
| release 1.0 | not made | the top's sign-off and port register skew fail in the clean run of dcbcf06 |
| top slew | `u_bank1/scan_in[2]` 324.2 ps at SS (320 allowed) | a 194 um net from one BUFx12f: the setup repair after global routing removes the repeater that the tree stage placed, and no repair follows it. Commit f680c9e repairs slew and wires over 150 um in the top's global route hook, after that repair; judged at global route only (no two-pin net over 150 um left, same feed trim and TNS), not yet through a full run (runs/clean_run_dcbcf06.rst) |
| port register skew, own check | `u_header` 33.1 ps at SS | the feed trim read the midpoint of the early and late clock arrivals scaled by the late derate, where the check reads the late arrival: about 2% less on the top's register tree, so the header looked 9.5 ps later than the check found it. Commit faf5a93 reads the late arrival; on the routed top of dcbcf06 the trim's model then gives the check's worst at all 10 boundary corners (runs/boundary_feeds.rst); not yet through a full run |
| post-route repeater ECO | not in the flow | the detailed router did not converge on the reloaded routed top (runs/top_tail_and_slew.rst); the slew miss that it was for was prevented in the clock tree stage from f613c15 on; the miss of dcbcf06 arises later, in the global route's repair (row above) |
| ECO memory | the top's feed-trim ECO grew to 34 GB in the clean run of edfd8f2 | it reads both corners' SPEF after each trial swap |
| stage stamps | a change to any `flow/scripts/cts_*.tcl` or `eco_*.tcl` rebuilds those stages of every level | the stamps take these files by pattern for every level, not only the scripts that a level's hooks read; top-only changes therefore went into `top_cts.tcl` and `eco/sbr_router/`. `flow/scripts/clock_feeds.tcl` is read by every level's ECO scripts, so its change at edc2dab ran the partitions' ECO stages again; their sign-off figures repeated exactly |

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
| SLVT share | 35% of cells | final netlists: block 6.3% in the clean run of dcbcf06; bank 6.6%, header 4.7%, top 7.0% in the clean run of f613c15 (synthesis: bank 12.3%, header 7.8%, top 13.7%) | `scripts/vt_share.py`; synthesis in CI |
| die area | bank 18,000, header 20,400, top 140,000 um2 | 17,908, 20,189, 138,642 um2 | `signoff run` goals |
| starting utilization | bank 52%, header 54% | 50.7%, 54.0% | floorplan check |
| scan chains within 110% of the mean | 110% | bank 745/744.1, header 1,408/1,408, top own chains 538/537.4 | floorplan check, scan shift simulation |
| setup, sign-off, SS | 0 | bank +15.1, header +3.3, top +5.6 ps | clean run of dcbcf06 (runs/clean_run_dcbcf06.rst) |
| hold, sign-off, every corner | 0 | bank +8.8, header +5.4, top +8.0 ps | as above |
| static IR drop | 3% in all (0.5% per partition, 2.5% top) | bank 0.46%, header 0.41%, top 1.96% (fed at the bumps) | `signoff run` ir, clean run of dcbcf06 |
| placed cells | 115,000 planned | 203,446: bank 34,685 (four copies), header 37,575, top 27,131 (171,509 synthesized: 29,470 a bank, 32,367 the header, 21,262 the top) | sign-off size and placement, clean run of dcbcf06 |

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
this machine, while two layouts were being routed beside it. A clean clone of commit 23df400 passed it in 16 min 16 s, with the top being placed and routed beside it, a clean clone of commit 32f860c in 16 min 55 s, a clean clone of commit 0f9601b, run with an empty environment apart from PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE and an empty HOME, in 18 min 28 s while both partitions were being routed beside it, a clean clone of commit 395dab8 the same way in 18 min 54 s, beside a sign-off run and a partition's detailed route, a clean clone of commit ba0262a with an empty HOME in 18 min 24 s, beside a top sign-off run, and a clean clone of commit e039666 (after the last change to any script; later commits are records and documents) with an empty HOME and an environment of PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE only, in 17 min 54 s, beside a top layout run, and a clean clone of 517c147 (the records of the clean run of f613c15) the same way in 18 min 2 s, a clean clone of dcbcf06 the same way in 22 min 36 s, beside the top's detailed route, and a clean clone of f680c9e (the last change to any script; later commits are records and documents) the same way in 21 min 0 s.

`make signoff` builds both partitions to GDS side by side (each with its
ECO stage), then writes their views and port tables and builds the top,
while it signs off the partitions one after the other and runs their scan
simulations and floorplan checks. It then signs off the top and runs the
rest of the project's own checks: the top's floorplan check and scan
simulations, the four-state check, flat timing, port register skew, the IR
sum and the SLVT share of the final netlists. It ends with one verdict line.
A stage is rebuilt only when its inputs' content changed, an ECO stage
included. Threads are pinned (6 for each partition, 8 for the top, 4 for
sign-off), so a rebuild repeats the runs. `SIGNOFF_ARGS` passes options to
every `signoff run`; `signoff` refuses `--release` and `--record` together,
so a release is a `--record` run committed first and then `--release` runs.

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
