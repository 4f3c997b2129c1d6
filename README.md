# Chaiya-TFP

Chaiya-TFP is the stream filter, policer and IEEE 802.1CB duplicate-elimination cluster of a 24-port 25 Gb/s TSN
switch. It takes one frame descriptor per cycle from the parser, identifies the frame's stream by a seeded hash of
MAC address and VLAN, checks it against the stream's filter, meters it with a two-rate meter, runs vector, match or
individual sequence recovery on it, and returns a 40-bit verdict to the traffic manager in arrival order. It is
built in ASAP7 at 900 MHz as a top level, `tfp_cluster`, holding eight identical hardened partitions,
`tfp_partition`, of 256 streams each, with 64 SRAMs in all.

![routed cluster top](doc/images/cluster_routed.png)

**Release 1.1 is commit b9d760b.** **Its clean build gives SIGNOFF PASS in the `--release` runs of all four
configurations and `make checks` passes: release 1.1 is signed off.** It takes flat core clock skew at SS from
94.4 ps to 62.9 ps, with the partition's macro clock lead set on the routed partition (29.0 ps at SS, was 46.7) and
the top's column buffers driving the partitions' clock pins alone (within 6.2 ps at SS, was 17.2). Its RTL and
constraints are release 1.0's, its flow P6's and C7's (`runs/skew_margin_1.rst`); the commit renews
`runs/signoff.csv` from them. The release build, `make signoff SIGNOFF_FLAGS=--release` from a clean clone with an
empty `build/` (`runs/release_1_1.rst`), repeated P6's partition and C7's top byte for byte (dates in SPEF and GDS
aside). Its `--release` runs: `tfp_partition` and `tfp_partition_shift` SIGNOFF PASS (29 passed each),
`tfp_cluster` SIGNOFF PASS (31 passed), `tfp_cluster_shift` SIGNOFF PASS (30 passed), and `make checks` passes
(stage `signoff-checks`, 2,050 s). The build ran in one session, 5 h 16 min from an empty folder; the partition's
two release runs, which run beside the stages, ran a second time once the lock comparison could see the locked
limits (the record, section 1). The views of both levels (16 each) pass `scripts/check_views.sh`. The table below
gives release 1.1's figures; `doc/release_notes.rst` lists both releases.

Known limits of release 1.1, each with its reason in the release notes: the plan's rule of a hold lead of at least
9 ps at every macro is not met as written (-8.3 to 3.7 ps on each macro's worst hold path), while the hold it
protects is (least macro input hold 10.2 ps at FF, no hold cell on a macro input); the repair stage after the route
took 8 `func` hold cells and keeps X1's weakness; most of the top's hold cells sit on scan paths between clock
leaves (X3). `signoff/pending` holds only the early run's two rows, each with its reason.

**Release 1.2 is in development and not cut: its release commit is ee15fdd, whose clean release build has not finished.** From commit 7831ccd the flow
stitches the scan chains again by clock leaf after each level's tree (`flow/common/restitch.tcl`), from 077e824 the
partition repairs the paths from its scan inputs to a hold margin of 25 ps, from 47aed1b a pin buffer beside each
partition's clock pin ends each branch of the top's clock, and from e4d572b the top's groups are matched at their
partitions' clock pins by flavour swaps on the routed top (`flow/cluster/column_balance.tcl`). The development build,
the partition P7 and the top C11, gives SIGNOFF PASS in whole `--record` runs of all four configurations, which
renewed `runs/signoff.csv`, and each part of `make checks` passes when run on its own. Against release 1.1
(`runs/release_1_2.rst`, every target): hold cells 5.45% to 0.98% of the cell area over both levels (partition
5.71% to 0.91%, top 3.75% to 1.36%), Q to SI hold cells down 90.5% in the partition and 92.7% at the top, placed
cells 224,100 to 209,099; flat core clock skew 68.9 ps at SS (62.9; bar 80) and 60.3 ps at FF (43.9), insertion
491.0 ps at SS; top setup `func` +76.0 ps at SS (+51.4), hold +5.3 ps at FF; stagger gaps at least 522.5 ps; the
tester bands' least spare 81.5 ps (71.1). The first top on the restitched partition, C8, had a flat skew of 91.2 ps,
since its column nets ran on M3 (the record `runs/hold_recovery_1.rst`, section 4). Until release 1.2's clean build
has run, release 1.1 stays the release; since `runs/signoff.csv` now holds the development build's figures, release
1.1 is rebuilt and judged from its own commit b9d760b, whose file is its own.

**The development build is the partition P8 and the top C14, and is not a release.** C14 is C13's routed top with one
ECO from commit c7fa5a2: `pready` is its register ANDed with the APB reset as the APB target sees it, so it is 0 from
the moment `presetn` falls and no access completes at a `pclk` edge while `presetn` is low. The bench run `status`
ends with APB resets in the cycle in which `pready` is high, and failed on the RTL before. The ECO
(`eco/pready_reset.tcl`) renames the register as synthesis of the mended RTL names it, places one AND2 in the free
sites beside the register's output inverter and routes its three nets with the repair stage's route script
(`runs/apb_reset_1.rst`, picture `doc/images/cluster_pready_eco.png`). C14 is remade by building commit f92b718
through `cluster-eco` (its flow and RTL are C13's), then, at commit c7fa5a2 or later, `make cluster-synth`,
`make -f Makefile -f eco/pready_reset.mk eco-pready-reset` and `make cluster-final views-cluster`. `make signoff`
from this tree instead builds a new top from the mended RTL, which has the gate from synthesis and needs no ECO;
that top has not been built or signed off. On the mended bench the partition's whole `--record` runs pass again
(`tfp_partition` and `tfp_partition_shift` SIGNOFF PASS, 28 passed each, on P8's database). The first whole run of
`tfp_cluster` on C14 failed only `levels`, since the partition's run then under `build/signoff` predated the fix.
Made again after the partition's runs, `tfp_cluster` gives SIGNOFF PASS (30 passed; `func` setup +63.1 ps at SS,
hold +5.6 ps at FF, static drop 1.395%, as on C13). `tfp_cluster_shift` gives SIGNOFF PASS (29 passed; 62.0 mW, static drop 0.363%).
`make ir-table` on these runs passes with the committed table's figures. P8 and C14 are signed off in all four
configurations. The parts of `make checks` other than `ir-table` passed on P8 and C14.

**P8 and C13 (commit e745e3b) mend two RTL defects and
two sign-off items that were weaker than the requirements.** Every handshake output
(`desc_ready`, `verdict_valid`, and each partition's `dispatch_ready`, `mgmt_request_ready`, `result_valid` and
`mgmt_response_valid`) is its register ANDed with the core reset, so it is 0 from the moment the reset asserts;
`STATUS` [13:8] returns the descriptors taken less the verdicts handed over (bench run `status`); the top's bumps form
one array at 50 um pitch (14 by 7, 49 a rail); and the memories draw the specification's power as their whole power
in `func` (3, 3 and 2.5 mW) and `shift` (0.2 mW), read from run-time copies of their views without the views' own
power (`make macro-libs`). The partition's outline is the one frozen with the RTL, its `rst_n` budget is 25%, and the
top's hold repairs in `capture` hold `func`'s port budgets (`flow/cluster/func_budgets.tcl`), since on the first top
of these fixes, C12, they had cost `func` setup (-13.8 ps in sign-off). Their whole `--record` runs before the
`pready` fix: `tfp_partition` and `tfp_partition_shift` SIGNOFF PASS (28 passed each; setup +4.3 ps at SS,
hold +7.0 ps at FF, 25.9 mW in `func` with 21.0 mW of macros, IR 0.249%); `tfp_cluster` SIGNOFF PASS (30 passed; setup +63.1 ps at SS, hold +5.6 ps at FF, IR 1.328% and 1.395%, so 1.940% and 2.055% over both levels at 1.25 times the load); `tfp_cluster_shift` SIGNOFF
PASS (29 passed; 62.0 mW, IR 0.345% and 0.363%, so 0.412% and 0.445% over both levels). Every part of `make checks`
passed on P8 and C13, each run on its own (flat skew 66.8 ps at SS; `ir-table` from the four runs), and `make ir-doc` renewed the table of
`doc/ir_drop.rst`. The record is
`runs/reset_ir_1.rst`. Release 1.1 stays the release.

**Release 1.0 is commit 9f03f39, and stays buildable as it is.** **Its clean build gives SIGNOFF PASS in the `--release` runs of all four configurations and `make checks` passes: release 1.0 is signed off.** Its RTL, constraints and flow are C6's (`runs/closure_c6.rst`); the
commit only split `make signoff`'s sign-off runs into stages of their own. The commits after it up to f820a4a changed
documents, run records and the project's probe scripts (`make cluster-pre-repair-hold`, `scripts/hold_classes.tcl`),
not the stages of `make signoff`; release 1.1's flow changes begin at 108829f. The release build, `make signoff SIGNOFF_FLAGS=--release` from a clean clone with an
empty `build/` (`runs/release_1_0.rst`), repeated C5's placement and C6's route, repair and final databases byte
for byte, so its figures are C6's. Its `--release` runs: `tfp_partition` and `tfp_partition_shift` SIGNOFF PASS
(29 passed each), `tfp_cluster` SIGNOFF PASS (31 passed), `tfp_cluster_shift` SIGNOFF PASS (30 passed), and `make checks` passes (stage `signoff-checks`, 1,828 s). The build ran in one session, 5 hours 26 minutes from an empty folder (no cut, no resume). The views of both levels (16 each) pass
`scripts/check_views.sh`. The hand-off is listed in `doc/release_notes.rst`.

Known limits of release 1.0, each with its reason in the release notes: flat skew is 94.4 ps at SS against the 100 ps limit, set
by the partition's own spread from its macros to its registers (74 ps), which the top cannot change; the repair
stage after the route cannot yet place a hold cell on an input port's path where functional setup does not pay for
it, and fails its check instead (a 20 ps repair on a copy of C5: -57.2 ps; the release build did not need one);
most of the top's hold cells sit on scan paths between clock leaves (904 of 1,377), since the chains are stitched
before the tree. `signoff/pending` holds only the early run's two rows, each with its reason.

**RTL freeze.** The RTL is frozen from commit ea733b8. A later change to `rtl/` needs a reason from a report, a
review or a failing test, named in its commit message. Coverage runs in CI. No RTL changed after the freeze: the
delay line's SLVT stages and the SLVT root cells are swapped and added by the flow.

## Targets and measured results

Figures are from the runs named in the last column; the records in `runs/` give the commit and the report lines.
R1.1 is the release 1.1 build at commit b9d760b (`runs/release_1_1.rst`), whose databases equal P6's (the partition
with its macro lead set in the last stage) and C7's (the top on P6's views, with column and spine buffers)
(`runs/skew_margin_1.rst`); R1.0 is the release 1.0 build at commit 9f03f39 (`runs/release_1_0.rst`), whose
databases equal P5's and C6's. Release 1.0's figure is given in brackets where release 1.1's differs; the record of
release 1.1 sets every target beside release 1.0's.

| Target (requirement) | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | one descriptor a cycle, 893 Mpps | `accepted_per_cycle` 1.000, 900 Mpps at 1.111 ns | bench run `workload`, R1.1 |
| latency without contention | at most 16 cycles | 13 cycles | bench run `latency`, R1.1 |
| partition setup at SS | 1.111 ns, every mode | WNS +14.6 ps (+12.4), TNS 0; every mode and corner passes (signoff) | P6, R1.1 |
| partition hold at FF | clean in every mode | +1.7 ps, at a `scan_in` port; every mode passes (signoff) | P6, R1.1 |
| top setup | 1.111 ns, every mode | `func` +51.4 ps at SS (+90.0), `shift` +281.9 ps (outputs against the tester's strobe band) and `capture` +1.497 ns at SS (signoff); flat `func` +23.4 ps at SS, inside a partition (+11.4) | C7, R1.1 |
| top hold | clean in every mode | `func` +5.0 ps, `capture` +9.6 ps and `shift` +5.0 ps at FF (signoff; `func` and `shift` on one scan path); flat: `func` +5.0 ps (inside the top; +5.1 inside a partition), `capture` +7.3, `shift` +7.1 ps at FF | C7, R1.1 |
| core clock insertion | at most 595 ps | 480.4 ps at SS (487.3), 315.9 ps at FF (324.3) (flat, both levels' routed netlists) | C7, R1.1 |
| core clock skew | within 100 ps; release 1.1 at most 80 ps at SS | 62.9 ps at SS (94.4), 43.9 ps at FF (64.6) (flat); the partitions' clock pins within 6.2 ps at SS (17.2) | C7, R1.1 |
| partition macro clock lead | about 30 ps at SS; no macro input under the 10 ps hold margin | 29.0 ps at SS between late means (46.7), least macro input hold 10.2 ps at FF, no hold cell on a macro input; the plan's 9 ps lead at every macro is not met as written (-8.3 to 3.7 ps on each macro's worst hold path) | P6, R1.1 |
| hold buffers | under 8% of cell area; partition under 6.5% | partition 5.71%; top 3.85% (3.09%), 5.45% (5.36%); `hold_buffers_top` leaves the 48 delay-line stages out (the flow's own report, counting them: 3.85%) over both levels | P6, C7, R1.1 |
| SLVT cells | at most 32% | partition 11.2%; top 25.5% (25.8%), 13.1% over both levels | P6, C7, R1.1 |
| scan chains | at most 600 flops, within 5% | 170 chains of 204 to 212 flops, 3.92% apart; the scan simulation shifts 112,370 bits through all of them with none wrong, at the tester's nominal times | R1.1 |
| stagger groups | each at most 30% of scan flops | 26.6%, 24.7%, 22.3%, 26.4% | R1.1 |
| stagger gaps | at least 0.5 ns, every corner | 525.6 ps at SS (516.1) and 567.4 ps at FF (571.7) at least (routed top, its SPEF); the shift bands' least spare 71.1 ps (68.4) | R1.1 |
| partition floorplan | 3:2 at 54% | 154.332 x 102.870 um, 15,876 um2, 53.2% routed | P6, R1.1 |
| top floorplan | 2:1, channels at most 12 um | 673.328 x 336.664 um, 226,685 um2, 11.988 um channels | C7, R1.1 |
| pin edges | descriptors west, verdicts east, APB and scan south | as required, every pin inside the die | C7, R1.1 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as required; top: 0 router markers after the route and after the repair stage, signoff `routing`, `lvs` and `drc` pass | P6, C7, R1.1 |
| static IR, func | partition 0.4%, top 2.0%; 3% over both at 1.25 times the load | partition 0.345% VDD, 0.347% VSS at 39.9 mW; top 1.217% VDD, 1.210% VSS at 324.6 mW; both levels at 1.25 times: 1.952% and 1.946% (`runs/release_1_1.rst`; `doc/ir_drop.rst` gives the development build's) | P6, C7, R1.1 |
| static IR, shift | same limits; 3% over both | partition 0.116% VDD, 0.117% VSS at 17.2 mW; top 0.526% and 0.524% at 146.1 mW; both levels 0.642% and 0.641% | P6, C7, R1.1 |
| partition size | planned about 22,600 cells (first estimate 27,000) | 22,621 synthesized with `CONTEXTS` = 12, the top of its range, 16% under the first estimate | R1.1 |
| top size | planned about 25,000 cells (first estimate 17,000) | 24,907 synthesized, 47% over the first estimate, 20,128 of them in the reorder buffer and the overflow table; 22,095 logic cells, buffers and ties aside | R1.1 (the netlist of C4 to C7) |
| placed cells over both levels | about 224,000 (first estimate 233,000) | 224,100 on the final databases, fill, tap and decap cells aside (8 x 24,335 + 29,420; release 1.0 223,793) | R1.1 |
| SRAMs | 64 | 64 (eight a partition) | RTL |

The four-state simulations of the RTL pass at the top's ports and at the partition's own ports with `CONTEXTS` 4 and
12; they run first in `make ci-function`, and the partition's fails on an undriven `scan_out`, which the locked bench
cannot see (`runs/four_state_ports_1.rst`). Bench, coverage and mutants pass at both levels (`make ci-function`): the twelve bench runs pass on the current RTL
(release 1.1's ten on its own), coverage is 99.6% of lines and 99.1% of branches, and the mutant bars are met at both
levels, with the survivors listed in `runs/reset_ir_1.rst`, section 7 (release 1.1's in `runs/function_1.rst`). On C6 the project's own checks, run as their parts, pass: the four-state reset simulation,
the scan simulation of both levels through all 19 and 170 chains at the tester's nominal times, the floorplan and
final-database checks (`hold_buffers_top` 3.09%), flat timing in all three modes at SS and FF (and TT in `shift`)
with insertion and skew, the stagger gaps at both corners, and the IR table from the whole runs. The specification's models (`make model`) pass.

## Layout

| Directory | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `cluster/` the top, `partition/` the hardened partition, `common/` wrappers for SRAMs, clock gates, synchronizers, clock multiplexers and the delay line |
| `sim/` | simulation models of the kit's SRAM macros |
| `tb/`, `tests/cases/` | the self-checking testbench and the cases that the reference model generates |
| `model/` | Python reference model, case generator, and the Murphi models (`model/murphi`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | Tcl and make fragments of the physical flow, by level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks: scan simulation, four-state reset simulation, flat timing, floorplan, scan and final-database checks, shift stagger gaps |
| `doc/` | specification, interface, design review, models, integration notes, static IR drop, chain table |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | ECOs on a routed database that the flow from the current RTL does not need, each with the commit at which it runs, outside the flow and CI |

## Tools

The project needs the machine's `signoff` command (version 1.6), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and, outside CI, `rumur`
for the Murphi models. The ASAP7 platform of OpenROAD-flow-scripts is used as installed.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command (`.ci/run` calls it): `ci-function` (the four-state simulations of `make four-state`, then bench, coverage and mutants at both levels) beside `ci-flow` (the partition through placement, its floorplan and scan check, `signoff --early` on the placed partition, the top's synthesis and `signoff --early` on its netlist) |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make partition-place`, `make cluster-place` | synthesis, floorplan and placement of each level |
| `make partition-final partition-views` | the partition's clock tree, routing, last stage, GDS and its views, one corner a session |
| `make cluster-cts cluster-grt cluster-route cluster-eco cluster-final` | the top's stages after placement, each from the one before (`cluster-eco` first matches the groups' partition clock pins by flavour swaps, then repairs hold in each mode); `cluster-route-probe` runs the router's first passes on the global route and sorts its markers |
| `make cluster-ir-early` | the top's power and static IR on its placed database, and the bump sources that its sign-off reads (`signoff/tfp_cluster_bumps.toml`, compared under `[[rebuilt]]`) |
| `make views` | the hand-off views of both levels from their routed databases (`build/views/`), checked by `scripts/check_views.sh` |
| `make four-state` | four-state simulations of the RTL in Icarus Verilog: the top at its ports after each reset, and the partition at its own ports with `CONTEXTS` 4 and 12, where `scan_out` must also be low (`runs/four_state_ports_1.rst`) |
| `make checks` | the project's own checks (`scripts/checks.mk`): `four-state`, `scan-sim-partition`, `scan-sim-cluster`, `checks-partition`, `checks-cluster`, `flat-timing`, `stagger-routed`, `ir-table` |
| `make partition-scan-leaves`, `make cluster-scan-leaves` | not a stage: each level's scan chains against its clock leaves, the joins between leaves and the hold cells by class, with the ports' paths apart (`scripts/scan_leaves.tcl`); `LEAVES_ODB` or `CLUSTER_LEAVES_ODB` names the database, and with an SDC it reads the Q to SI hold slack before repair |
| `make cluster-balance-damage` | not a stage: the top's column balance (`flow/cluster/column_balance.tcl`) on a copy of the routed top with one partition's `clk` taken off its net, which must stop it with FLW-1151 |
| `make partition-restitch-damage` | not a stage: the restitch stage (`flow/common/restitch.tcl`) on three damaged copies of the partition's tree-stage database, each of which must stop it with its own error |
| `make macro-libs` | run-time copies of the three memories' Liberty views without their internal power and leakage (`build/macro_libs/`), which the partition's sign-off reads, so that each memory draws the specification's fixed power as its whole power; `bench`, `ci-function` and the sign-off stages make it first |
| `make ir-doc` | the IR table of `doc/ir_drop.rst` and the top's IR maps from the full runs under `build/signoff` |
| `make signoff` | both levels from a clean checkout to GDS, the views, the full `signoff run` of each level and shift variant (stages `signoff-tfp_partition`, `signoff-tfp_partition_shift`, `signoff-tfp_cluster`, `signoff-tfp_cluster_shift`), and `make checks` (stage `signoff-checks`); the partition is signed off before the top is placed, since the top's early IR takes the partition's power from that run; it runs outside CI. Each stage's wall time goes to `build/signoff_times.log`, and `SIGNOFF_FROM=stage` resumes a cut-off run at that stage from what `build/` holds |
| `make -f Makefile -f eco/pready_reset.mk eco-pready-reset` | not a stage, outside CI: the `pready` fix as an ECO on a top routed from the RTL before commit c7fa5a2, run at c7fa5a2 or later after `make cluster-synth`; then `make cluster-final views-cluster` and the top's sign-off runs. `eco-pready-timing` reports the paths through its gate in each mode (`runs/apb_reset_1.rst`) |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` holds every result; a clean checkout rebuilds everything from committed files, except that the signed-off top C14 also needs the ECO above on a build of commit f92b718.

`make signoff` takes most of an eight-hour session on this machine's 15 cores. In the release 1.1 build (`runs/release_1_1.rst`) the whole of `make signoff` took 5 h 16 min in one session (partition to GDS 36 min, top stages 2 h 11 min, views 17 min, the top's two release runs 51 and 45 min, `make checks` 34 min). In the release 1.0 build (`runs/release_1_0.rst`) it took 5 h 26 min: partition to GDS 37 min, top stages 2 h 21 min, views 15 min, the top's two release runs 51 and 50 min, `make checks` 30 min. In S1 the partition took 49 min
to GDS and 2 min for its views. The top's stages in C5 took: placement 13 min (with synthesis rerun), clock tree
16 min, global route 17 min, detailed route 79 min, the repair stage 10 min (it found nothing to repair) and the
last stage 14 min. In C6, from the tree stage: clock tree 12 min, global route with the repairs and judgement of
every mode 15 min, detailed route 48 min, the repair stage 31 min (7 hold cells, its route 15 min, beside another
route) and the last stage 10 min. The partition's full runs took 40 and 36 minutes on
three jobs each; the top's whole runs took 72 minutes for `tfp_cluster_shift` on 7 jobs beside another run, and 64 for `tfp_cluster` on 8 jobs, about 35 to 40 minutes of each in `drc` (C5). A cut-off run resumes at a stage with
`make signoff SIGNOFF_FROM=stage`, for example `SIGNOFF_FROM=cluster-eco` or `SIGNOFF_FROM=signoff-tfp_cluster`, from what `build/` holds; each sign-off run is a stage of its own, so a cut loses only the run that was cut off. The sign-off
runs of `make signoff` run one after another: two whole runs of the top side by side ran out of the machine's
47 GB of memory.
