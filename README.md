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

The top level routed on its partitions, from the clean run of faf5a93
(runs/release_1_0.rst): four banks along the north edge, the spine of top
logic below them and the header partition on the south edge over the MN
and SN pins.

## State

**The block is signed off on the memory test handshake mend.** The build of
5971e8d (`make signoff SIGNOFF_ARGS=--record` in a clean clone; its
partitions built there from an empty build folder; runs/top_tree_balance.rst)
ended `SIGNOFF PASS at every level, and every project check passed`. It is
the signed-off layout that carries the mend of ffd6324: `mbist_done` rises
only while the registered `mbist_start` is high and holds until the start
falls (the Interface page, sections Resets and Memory test). Later commits
change comments, documents and records only.

* `sbr_bank` and `sbr_header` SIGNOFF PASS with the figures of release 1.0's
  partitions' later builds (+18.2 / +7.4 ps, +3.3 / +5.4 ps); `sbr_router`
  SIGNOFF PASS: setup +13.7 ps (SS), hold +3.9 ps (FF), sign-off port skew
  26.9 ps, clock slew 35.6 ps, IR 1.96%, 265.5 mW, 27,713 placed cells, DRC
  and LVS pass, gate simulation 22 of 22 (runs/signoff.csv from this run).
* Project checks: flat timing passes in every mode (the shift hop into
  `u_bank2/scan_in[0]` +21.4 ps at FF), port register skew 20.9 to 27.8 ps
  at SS and 18.2 to 29.2 ps at FF (30 allowed), budget check, IR sum
  (2.31% / 2.42%), SLVT share 6.3%, scan, floorplan and four-state checks.
* signoff/pending is empty. `make handoff` on these layouts: 44 files in
  its manifest (`HANDOFF MANIFEST PASS`, build/handoff, not committed),
  memory test on the final netlists 3 of 3 runs. No `--release` run on
  them.

The fix is in the top's clock tree stage (`flow/scripts/top_cts.tcl`): the
register tree is balanced to its latest register, and each partition scan
input takes delay cells up to 50 ps of hold slack in the flow's reading.
The build of e86e4b9 (runs/mbist_handshake.rst) had failed port register
skew at SS and flat hold in shift.

**Release 1.0 is signed off.** It is the layouts built at commit faf5a93
with runs/signoff.csv at 40b98fe (runs/release_1_0.rst), and it stays
buildable from those commits. Its clean-clone `make signoff` ended
`SIGNOFF PASS at every level, and every project check passed`:

* `sbr_bank` SIGNOFF PASS (setup +15.1 ps, hold +8.8 ps), `sbr_header`
  SIGNOFF PASS (+3.3 / +5.4 ps), `sbr_router` SIGNOFF PASS (setup +0.5 ps,
  hold +9.6 ps, worst slew 296.1 ps, sign-off port skew 23.7 ps, IR 1.96%),
  from the machine's `signoff`; `--release` passed at every level.
* The project's own checks: scan shift and capture and the floorplan check
  at every level, the four-state check, flat timing (worst +0.5 ps setup at
  SS, +5.0 ps hold at FF), port register skew (every boundary 27.9 ps or
  less at both corners, 30 ps allowed), the IR sum (2.31% / 2.42%) and the
  SLVT share (6.3%) pass.

**Release 1.0.1 is not made.** From commit a036526 on, the partition port
budgets are one table, flow/sdc/port_budgets.tsv, that both levels are held
to, and `make signoff` runs the budget check (doc/integration.rst, section
"Partition budgets"). The build of e86e4b9 above holds the table too.
The last build before the handshake mend (runs/release_1_0_1.rst, "Third
part": a clean clone of the table's first build, brought to 6ed9d0f, with
its partitions kept by their stage stamps and the top built from its
floorplan) gave:

* `sbr_bank`, `sbr_header` and `sbr_router` SIGNOFF PASS from the machine's
  `signoff` (with `--record`; runs/signoff.csv at 283f466): top setup
  +32.1 ps (SS), hold +1.3 ps (FF) and +5.6 ps (SS), DRC and LVS pass.
* Flat timing passes in func and mbist and fails in shift at FF: -2.3 ps
  of hold on the hop into `u_bank2/scan_in[0]` (-11.5 ps in the build of
  4b21b3e). Every other step passes: `PORT BUDGETS PASS, 76 group
  budgets within the budget table, 8 groups with no timed path in a mode`,
  port register skew (worst `u_bank1` 28.2 ps at SS, 30 allowed), IR sum,
  SLVT share (6.2%), scan, floorplan and four-state checks. The run ends
  `NOT SIGNED OFF, 1 of 18 steps did not pass`.
* No `--release` run and no `make handoff` on these layouts yet.

The figures in the tables below are from the clean run of faf5a93 unless a
row says otherwise. RTL freeze is declared at commit c49306f. Two RTL
changes at the top came after it: the head and tail registers of the
partition chains (9bfd94d, with its reason in doc/dft.rst) and the memory
test handshake (ffd6324).

| item | state |
| --- | --- |
| specification, interface, review table (doc/) | written |
| reference model and generated cases (model/, tests/cases/) | written, self-checks pass |
| Murphi models of the messages and the bank pipeline | pass (`make model`, outside CI) |
| RTL of every level at full size (rtl/) | frozen at c49306f, with two changes at the top (9bfd94d, ffd6324) |
| testbench (tb/), 11 runs | pass on RTL (`signoff run --only bench` at ad5330d); in gate simulation at every level, the 10 runs before `test=mbist_handshake` pass on the layouts of faf5a93, and all 11 on the top's final netlist in the build of e86e4b9 |
| mutants | top draw 29 of 30 and 17 of 20, in CI |
| coverage | over 98% of lines and branches, in CI |
| four-state reset check (Icarus) | passes, in CI and in the clean run of faf5a93 |
| constraints for func, shift, mbist at every level | early sign-off passes at every level, in CI |
| scan shift and capture simulations, floorplan checks | pass at every level in the clean run of faf5a93 |
| `sbr_bank` | clean run of faf5a93 (layout of c58fbc5, ECO stage run again at faf5a93): SIGNOFF PASS, setup +15.1 ps, hold +8.8 ps, 34,685 placed cells; `--release` at 40b98fe: SIGNOFF PASS |
| `sbr_header` | clean run of faf5a93 (layout of 86c0e6d, ECO stage run again at faf5a93): SIGNOFF PASS, setup +3.3 ps, hold +5.4 ps, 37,575 placed cells; `--release` at 40b98fe: SIGNOFF PASS |
| `sbr_router` | clean run of faf5a93: SIGNOFF PASS, 28 checks; setup +0.5 ps (SS), hold +9.6 ps (FF), shift setup +728.3 ps, worst signal slew 296.1 ps, sign-off port skew 23.7 ps, clock slew 27.6 ps, IR 1.96%, 265.6 mW, DRC 0, 27,073 placed cells; `--release` at 40b98fe: SIGNOFF PASS |
| flat timing across the levels | passes in the clean run of faf5a93: SS setup +0.5 ps (the top's own `u_merge` path), by boundary `u_bank1` +1.6 ps the least; FF hold +5.0 ps, every boundary +11.4 ps or more |
| port register skew (own check, 30 ps) | passes in the clean run of faf5a93 on 10 of 10 boundary corners: SS 22.5 to 26.1 ps (`u_header` 26.1 ps), FF 20.3 to 27.9 ps (`u_bank3` 27.9 ps) |
| IR sum of the levels | passes in the clean run of faf5a93: VDD 2.31%, VSS 2.42% (3% allowed) |
| SLVT share (35% of cells) | passes in the clean run of faf5a93: block 6.3% |
| partition port budgets | one table, flow/sdc/port_budgets.tsv, read by the partitions' SDC files, the top's flow and the budget check (from a036526); the budget check is a step of `make signoff`; it passes and fails as it should on its CI test tables. On the first full build of the table (layouts of 4b21b3e): `PORT BUDGETS PASS, 76 group budgets within the budget table, 8 groups with no timed path in a mode`; with the bank's request outputs at 660 ps in a copy of the table, `PORT BUDGETS FAIL, 2 of 76` (runs/release_1_0_1.rst) |
| hand-off views | `make handoff` on the release build: 44 files with sizes and checksums in its manifest (build/handoff, not committed), every layout built at faf5a93; memory test on the final netlists 3 of 3 runs; port budgets: 8 of 80 groups over the partitions' constraints, all bank groups with positive flat slack (doc/integration.rst) |
| release 1.0 | made: layouts of faf5a93, runs/signoff.csv at 40b98fe, `--release` SIGNOFF PASS at every level (runs/release_1_0.rst) |

Open items:

| item | figure | cause |
| --- | --- | --- |
| release 1.0.1 | not made: the build of 5971e8d passes every step of `make signoff`, but no `--release` run has been made on it | the three items below. Their fixes are 1797e9c (ECO hold at both corners), 4ced6d1 (a feed buffer at each partition clk pin) and 7386872 (a hold margin at the partition inputs in the top's repairs, and a lift of early top registers on the routed extraction); a run of 7386872 in the clone of the first build is recorded in runs/release_1_0_1.rst. A clean `make signoff` from an empty build took about 12 h on the machine of that run, and 5 h 45 min on the 15-core machine of the build of e86e4b9; in the run's clone, only the partitions' ECO stages and the top are built again |
| top hold at SS | closed in the build of 6ed9d0f: +5.6 ps at SS in sign-off (-2.0 ps in the build of 4b21b3e) | 1797e9c: the route ECO's hold rounds read both corners |
| port register skew at SS | closed in the build of 5971e8d (20.9 to 27.8 ps at SS, 18.2 to 29.2 at FF); before: `u_header` 34.3 ps (the header's own `u_payload.g_entry[2].value[94]`), `u_bank1` 30.1 ps (the top's `u_mbist.fail_flags[8]`) in the build of e86e4b9; `u_bank0` 34.6 ps, `u_header` 31.5 ps in the build of 4b21b3e; 30 allowed; FF passes on every boundary | read on the check's register lists: at `u_bank0` the top's eight chain tail registers `scan_tail_q[0..7]` share a leaf clocked 33 to 35 ps before the boundary's mean; at `u_header` the header's own `u_payload.g_entry[2].value[94]` is 31.5 ps after it (the header's layout is the same as in release 1.0) and the top's `u_dispatch.pay_data` registers up to 31 ps before. The ECO's feed trim moves whole trees, so it reached -4.4 and +1.5 ps of its aims of -20.7 and -10.4 ps; the tree step lifts single early registers, not a whole early leaf. From 7386872 the routed ECO first makes such a leaf's buffer slower by threshold swaps (`flow/scripts/feed_lift.tcl`); run on that build's routed top in a scratch session, one swap took `u_bank0` to 24.2 ps in the trim's reading, while `u_header` stayed at 31.3 ps: its worst register is the header's own, and its feed is too late at both corners for swaps to mend |
| flat hold in shift at partition scan inputs | closed in the build of 5971e8d (+21.4 ps on that hop, delay cells at each partition scan input from 83e1749); before: -2.7 ps at FF on the hop from `scan_head_q[16]` into `u_bank2/scan_in[0]` (to `u_req_port.entry[1][13]`) in the build of e86e4b9, where the top's sign-off reads +8.1 ps on the view; -2.3 ps in the build of 6ed9d0f, -11.5 ps in that of 4b21b3e; other boundaries +6.4 ps and up; the ECO's shift round read -13.6 ps with the margin of 1.20 below and found no threshold swap for it | counted from the bank's `clk` pin, the capture is 173.9 ps late in the bank's own reading, 187.6 ps flat (the top's last feed buffer stands 77 um from the pin and gives a 117 ps edge at FF) and about 164 ps in the bank's view; 4ced6d1 puts the last feed buffer at each partition's `clk` pin (judged at the tree stage of a scratch top: the edge at all five pins fell from 97-158 ps to 21-24 ps at SS); the rest is the view: `write_timing_model` takes the capture clock of its input hold times with the early derate, so the bank's view holds `scan_in[0]` for 101.3 ps where the bank needs 120.0 ps. From 7386872 the top's tree repair and its func and shift ECO swaps time the partitions' hold checks with an early derate (`flow/scripts/top_margin.tcl`), 1.15 and from 52f5a3e 1.20; sign-off and flat timing read the constraints alone. With 1.20 the ECO sees the miss but finds no threshold swap for it, and no ECO step inserts a delay cell |
| port budgets | release 1.0: 8 of 80 groups over the partitions' constraints; each has a cause, read on the flat path of its worst pin in the build of 4b21b3e, and a decision in doc/integration.rst, and the table holds them | a group within its budget can still miss flat (the shift hop above), since the views take a sharp clock edge at the partition's pin |
| top setup margin | +13.7 ps at SS on `scan_out[42]` in the build of 5971e8d; +1.7 ps in that of e86e4b9; +0.5 ps in the clean run of faf5a93 | all pass; in the build of e86e4b9 the func ECO made no swaps (+1.7 ps in its reading too); in faf5a93 the func ECO reached them with threshold swaps from -62.0 ps (runs/release_1_0.rst). A later change that slows the top has no margin there |
| port register skew margin | `u_bank3` 27.9 ps at FF, `u_header` 26.1 ps at SS (30 allowed), in the clean run of faf5a93 | the feed trim now aims with the check's own reading (runs/boundary_feeds.rst); the header's band at SS is narrow |
| post-route repeater ECO | not in the flow | the detailed router did not converge on the reloaded routed top (runs/top_tail_and_slew.rst); the slew misses it was for are prevented before routing (the tree stage from f613c15 on, the global route hook from f680c9e on) |
| ECO memory and time | the top's feed-trim ECO grew to 34 GB in the clean run of edfd8f2, and took 45 min in the clean run of faf5a93 | it reads both corners' SPEF after each trial swap |
| stage stamps | a change to any `flow/scripts/cts_*.tcl` or `eco_*.tcl` rebuilds those stages of every level | the stamps take these files by pattern for every level, not only the scripts that a level's hooks read; top-only changes therefore went into `top_cts.tcl` and `eco/sbr_router/`, and from 7386872 into `top_margin.tcl` and `feed_lift.tcl`, which only the top's stamps read. `flow/scripts/clock_feeds.tcl` is read by every level's ECO scripts, so its changes at edc2dab and faf5a93 ran the partitions' ECO stages again; their sign-off figures repeated exactly |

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
| SLVT share | 35% of cells | final netlists in the clean run of faf5a93: block 6.3%; bank 6.6%, header 4.7%, top 7.1% (synthesis: bank 12.3%, header 7.8%, top 13.7%) | `scripts/vt_share.py`; synthesis in CI |
| die area | bank 18,000, header 20,400, top 140,000 um2 | 17,908, 20,189, 138,642 um2 | `signoff run` goals |
| starting utilization | bank 52%, header 54% | 50.7%, 54.0% | floorplan check |
| scan chains within 110% of the mean | 110% | bank 745/744.1, header 1,408/1,408, top own chains 538/537.4 | floorplan check, scan shift simulation |
| setup, sign-off, SS | 0 | bank +15.1, header +3.3, top +0.5 ps | clean run of faf5a93 (runs/release_1_0.rst) |
| hold, sign-off, every corner | 0 | bank +8.8, header +5.4, top +9.6 ps | as above |
| static IR drop | 3% in all (0.5% per partition, 2.5% top) | bank 0.46%, header 0.41%, top 1.96% (fed at the bumps) | `signoff run` ir, clean run of faf5a93 |
| placed cells | 115,000 planned | 203,388: bank 34,685 (four copies), header 37,575, top 27,073 (171,509 synthesized: 29,470 a bank, 32,367 the header, 21,262 the top) | sign-off size and placement, clean run of faf5a93 |

## Use

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs (about 20 minutes) |
| `make bench` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerate tests/cases from the reference model |
| `make signoff` | every level from a clean checkout to GDS, then sign-off (hours) |
| `make handoff` | collect GDS, LEF, Liberty, netlist, SPEF and SDC of every level, the port budgets, the memory test log and a manifest in build/handoff |
| `make port-budget-check` | time the block flat in every mode and hold each partition port group to flow/sdc/port_budgets.tsv (a step of `make signoff`) |
| `make wire-estimates` | compare the flow's wire estimates with each level's sign-off extraction |

CI runs `.ci/run`, which installs its packages and calls `make test`: the
project's own checks, `signoff run --only lock,design,bench` at every level,
mutants and coverage at the top (their draw and their count cover every
module), synthesis and `signoff run --early` of every level, and `sbr_bank`
through global placement with its floorplan check and early sign-off.
The last clean-clone CI run, of commit baec749 with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, passed in 21 min 56 s. Earlier CI times are in runs/runs.rst.

`make signoff` builds both partitions to GDS side by side (each with its
ECO stage), then writes their views and port tables and builds the top,
while it signs off the partitions one after the other and runs their scan
simulations and floorplan checks. It then signs off the top and runs the
rest of the project's own checks: the top's floorplan check and scan
simulations, the four-state check, flat timing, port register skew, the IR
sum, the SLVT share of the final netlists and the partition budget check. It
ends with one verdict line.
A stage is rebuilt only when its inputs' content changed, an ECO stage
included. Threads are pinned (6 for each partition, 8 for the top, 4 for the
partitions' sign-off and 12 for the top's), so a rebuild repeats the runs. `SIGNOFF_ARGS` passes options to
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
