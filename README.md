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

**Not signed off: release 1.0 is not made.** The clean-clone `make signoff`
that was to make it (runs/release_1_0.rst, commit 60986ed) ended with
SIGNOFF FAIL at `sbr_bank` and `sbr_header`, on causes in the flow changes since closure 2
and on two hold misses at partition scan inputs; the fixes are in
commits da00872 and 86c0e6d, which have not had a whole clean run yet (the
header's detailed route alone took 1 h 54 min). The top of that run, built on those partitions' views, has
SIGNOFF FAIL on one slew pin (`scan_out[45]`, 326.7 ps of 320) and on its
partitions' verdicts, with every slack and clock item passing; `make signoff`
ended NOT SIGNED OFF, 4 of 17 steps. A second clean clone of commit 86c0e6d
has rebuilt both partitions, and both have SIGNOFF PASS (bank setup +10.4 ps,
hold +6.1 ps; header setup +3.3 ps, hold +5.4 ps); that clone's top was
started and had not finished when this was written (runs/release_1_0.rst).

The layouts that pass sign-off at every level are still those built on
commit 4c9d8ea by the separate runs of runs/partitions_rebuild.rst,
runs/sbr_header_rebuild.rst ("In use") and runs/sbr_router_closure_2.rst:
SIGNOFF PASS at `sbr_bank`, `sbr_header` and `sbr_router`, recorded in
runs/signoff.csv, with signoff/pending empty. They were not made by one
`make signoff` from a clean checkout (the header's tree and global route ran
at 2 threads, and the top's tree onwards was run again from its placement),
and the project's port register check fails on them. The figures in the
targets table below are from those layouts unless a row says otherwise. RTL
freeze is declared at commit c49306f; the one RTL change since, the head
and tail registers of the partition chains at the top (9bfd94d), has its
reason in doc/dft.rst.

| item | state |
| --- | --- |
| specification, interface, review table (doc/) | written |
| reference model and generated cases (model/, tests/cases/) | written, self-checks pass |
| Murphi models of the messages and the bank pipeline | pass (`make model`, outside CI) |
| RTL of every level at full size (rtl/) | frozen at c49306f, with one change at the top (9bfd94d) |
| testbench (tb/), 10 runs | pass on RTL, and in gate simulation at every level |
| mutants | top draw 29 of 30 and 17 of 20, in CI |
| coverage | over 98% of lines and branches, in CI |
| four-state reset check (Icarus) | passes, in CI and on the closure 2 layouts |
| constraints for func, shift, mbist at every level | early sign-off passes at every level, in CI (also on da00872's partition constraints) |
| scan shift and capture simulations, floorplan checks | pass at every level, on the closure 2 layouts and in the clean run |
| `sbr_bank` | closure 2: GDS, SIGNOFF PASS. Clean run of 60986ed: SIGNOFF FAIL (shift setup, one hold, slew, sign-off port skew). Clean build of 86c0e6d: SIGNOFF PASS (func setup and hold, shift, slew and port skew all pass; not yet part of a whole `make signoff`) |
| `sbr_header` | closure 2: GDS, SIGNOFF PASS. Clean run of 60986ed: SIGNOFF FAIL (shift setup, one hold). Clean build of 86c0e6d: SIGNOFF PASS (setup +3.3 ps, hold +5.4 ps; not yet part of a whole `make signoff`) |
| `sbr_router` | closure 2: GDS, SIGNOFF PASS. Clean run of 60986ed: SIGNOFF FAIL on one slew pin and on its partitions' verdicts; setup +8.8 ps, hold +2.4 ps, IR 1.96%, 27,557 placed cells |
| flat timing across the levels | closure 2: every boundary meets setup at SS and hold at FF in func and mbist; the whole flat design reads hold -1.3 ps at FF on one top input path (see below). Clean run: passes (worst boundary setup +1.7 ps, hold +2.4 ps); the whole flat design reads setup -2.8 ps at SS away from the boundaries |
| port register skew (own check, 30 ps) | closure 2: fails on 5 of 5 boundaries at both corners, worst 63.4 ps at SS. Clean run: the header's boundary passes at both corners and three bank boundaries at FF; the banks fail at SS (37.7 to 42.8 ps) and `u_bank0` at FF (35.2 ps) |
| IR sum of the levels | closure 2: passes, VDD 2.29%, VSS 2.43% (3% allowed). Clean run: passes, 2.29%, 2.37% |
| SLVT share (35% of cells) | closure 2 final netlists: bank 6.9%, header 4.5%, top 6.6%, block 6.4% (`scripts/vt_share.py`, now a step of `make signoff`). Clean run: block 6.5% |
| partition port budgets | the partitions' constraints take the budgets of the closure 2 hand-off run by group (doc/integration.rst); `make port-budgets` then passes on those tables |
| release 1.0 | not made (runs/release_1_0.rst) |

Open items:

| item | figure | cause |
| --- | --- | --- |
| release 1.0 | not made | the clean run of 60986ed failed at both partitions and at the top (runs/release_1_0.rst); da00872 and 86c0e6d fix most causes found; the partitions of 86c0e6d are built in a second clean clone, and its top and the rest of `make signoff` (about three hours) have not run |
| partition shift setup (clean run of 60986ed) | -704.8 ps bank, -905.7 ps header at SS, `scan_en` | the partition SDC of 8acdad7 left ports 350 ps inside in shift; da00872 gives 2,500 ps outside, and the partitions of 86c0e6d pass shift setup (+1,462.9 and +1,250.4 ps) |
| hold at partition scan inputs (clean run of 60986ed) | bank -2.6 ps at FF (chain 7's head register, its leaf delayed by the partition port balance); header -9.6 ps at SS and -2.9 ps at FF (chain 7's head register in a gated payload domain) | bank: the partition port balance, dropped in da00872; header: the flow's hold repair left it short at SS; 86c0e6d repairs the partitions' scan inputs with 20 ps more margin, and both partitions of 86c0e6d pass hold in sign-off |
| top slew (clean run) | `scan_out[45]` 326.7 ps at SS (320 allowed) | the slew ECO took its driver to SLVT and left it over; it needs a stronger driver, which a threshold swap cannot give |
| bank slew and sign-off port skew (clean run) | 28 pins at 327.7 ps at FF (one `BUFx10` with 111 loads); response registers 59.2 ps after the mean (50 allowed) | slew: the flow's repair left that net at the limit, and the ECO's swap only takes it to 13 pins; skew: a third delay buffer on the response clock gate, which da00872 no longer adds |
| port register skew, own check | closure 2: 5 of 5 boundaries over 30 ps, worst 63.4 ps at SS. Clean run: 5 of 10 boundary corners over, worst 42.8 ps at SS on `u_bank3` | closure 2: the top's register tree spread about 100 ps (fixed at the top by the branch balance of 50419c1), and each partition's port registers spread 54 to 71 ps at SS, mostly from the gated response registers of the bank (runs/clock_balance.rst) |
| flat hold at a top input (closure 2; flat check reads only boundaries) | -1.3 ps at FF in func and mbist, `scan_in[23]` into its chain's head register `scan_head_q[23]` | a top port path, not a boundary: in the flat run the port's input delay counts from the mean clock arrival of the registers of both levels (323.2 ps at FF) instead of the top's own (about 348 ps), and this head register is clocked at 368.5 ps; the top's own sign-off meets it |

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
| SLVT share | 35% of cells | final netlists: bank 6.9%, header 4.5%, top 6.6%, block 6.4% (synthesis: bank 12.3%, header 7.8%, top 13.7%) | `scripts/vt_share.py` on the closure 2 netlists; synthesis in CI |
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
this machine, while two layouts were being routed beside it. A clean clone of commit 23df400 passed it in 16 min 16 s, with the top being placed and routed beside it, a clean clone of commit 32f860c in 16 min 55 s, a clean clone of commit 0f9601b, run with an empty environment apart from PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE and an empty HOME, in 18 min 28 s while both partitions were being routed beside it, and a clean clone of commit 395dab8 (the last change to anything that CI runs) the same way in 18 min 54 s, beside a sign-off run and a partition's detailed route.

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
