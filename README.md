# Chaiya-TFP

Chaiya-TFP is the stream filter, policer and IEEE 802.1CB duplicate-elimination cluster of a 24-port 25 Gb/s TSN
switch. It takes one frame descriptor per cycle from the parser, identifies the frame's stream by a seeded hash of
MAC address and VLAN, checks it against the stream's filter, meters it with a two-rate meter, runs vector, match or
individual sequence recovery on it, and returns a 40-bit verdict to the traffic manager in arrival order. It is
built in ASAP7 at 900 MHz as a top level, `tfp_cluster`, holding eight identical hardened partitions,
`tfp_partition`, of 256 streams each, with 64 SRAMs in all.

![routed cluster top](doc/images/cluster_routed.png)

**Status: not signed off.** The partition is routed to GDS with its views, and its full `signoff run` with
`--record` gives SIGNOFF PASS for both of its variants, on P5 and again on the clean rebuild S1, with the same
figures. The top C4 carries every fix of the test-mode review (design review, U1 to U7) and was built in S1
(`runs/signoff_full_1.rst`) from an empty `build/`: detailed-routed to 0 markers in 70 minutes, with its last stage
run on that route. Its sign-off groups run with `--only` on that database pass `clocks`, `grid`, `macros`,
`routing`, `placement`, `corners`, `parasitics`, `constrained`, `exceptions`, `drc`, `levels`, `power` and `ir` in
both configurations, `gatesim` and the logic checks (`size`, `equiv`, `rtl`, `structure`, `crossings`), and the
project's scan simulation passes all 170 chains. Still open:
the repair stage, whose route ended with 337 markers, so that the final database lacks its 76 repairs and keeps
one `capture` hold miss (-2.9 ps at FF) and 15 slews up to 0.3269 ns against 0.32; a flat-timing setup miss of
8.1 ps from a partition's result register into the reorder buffer; and a whole run of the top, which the goals and
the record need. Every open
item is in `signoff/pending` with its figure and cause. One of them is a locked limit that misstates the
requirement: the port budget of 0 to 30% of the period from the mean clock arrival cannot hold for scan ports that
a tester drives at fixed times in `shift`.

**RTL freeze.** The RTL is frozen from commit ea733b8. A later change to `rtl/` needs a reason from a report, a
review or a failing test, named in its commit message. Coverage runs in CI. No RTL changed after the freeze: the
delay line's SLVT stages and the SLVT root cells are swapped and added by the flow.

## Targets and measured results

Figures are from the runs named in the last column; the records in `runs/` give the commit and the report lines.
P5 is the partition's clean rebuild, C4 the top of the clean run S1 on its route without the repair stage, C1 the
top's first synthesis, K1 the project's own checks.

| Target (requirement) | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | one descriptor a cycle, 893 Mpps | `accepted_per_cycle` 1.000, 900 Mpps at 1.111 ns | bench run `workload` |
| latency without contention | at most 16 cycles | 13 cycles | bench run `latency` |
| partition setup at SS | 1.111 ns, every mode | WNS +12.4 ps, TNS 0; every mode and corner passes (signoff) | P5 |
| partition hold at FF | clean in every mode | +1.7 ps, at a `scan_in` port; every mode passes (signoff) | P5 |
| top setup | 1.111 ns, every mode | `func` +7.2 ps at SS (signoff), `shift` +1.033 ns, `capture` +1.524 ns; **flat `func` -8.1 ps at SS** from `u_partition_0`'s `result_data[0]` register into `u_reorder` | C4 |
| top hold | clean in every mode | `func` +0.2 ps and `shift` +0.8 ps at FF (signoff); **`capture` -2.9 ps at FF at `desc_data[29]`**, left for the repair stage; flat: `func` +3.2, `capture` +7.3, `shift` +0.5 ps at FF | C4 |
| core clock insertion | at most 595 ps | 486.2 ps at SS, 316.9 ps at FF (flat, both levels' routed netlists) | C4 |
| core clock skew | within 100 ps | 93.7 ps at SS, 60.0 ps at FF (flat) | C4 |
| hold buffers | under 8% of cell area | partition 5.71%; top 3.66%, 5.44% over both levels | P5, C4 |
| SLVT cells | at most 32% | partition 11.2%; top 26.1%, 13.1% over both levels | P5, C4 |
| scan chains | at most 600 flops, within 5% | 170 chains of 204 to 212 flops, 3.92% apart; the scan simulation shifts 112,370 bits through all of them with none wrong | C4 |
| stagger groups | each at most 30% of scan flops | 26.6%, 24.7%, 22.3%, 26.4% | C4 |
| stagger gaps | at least 0.5 ns, every corner | 525.6 ps at SS and 583.5 ps at FF at least (routed top, its SPEF) | C4 |
| partition floorplan | 3:2 at 54% | 154.332 x 102.870 um, 15,876 um2, 53.2% routed | P5 |
| top floorplan | 2:1, channels at most 12 um | 673.328 x 336.664 um, 226,685 um2, 11.988 um channels | C4 |
| pin edges | descriptors west, verdicts east, APB and scan south | as required, every pin inside the die | C4 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as required; top: 0 router markers, signoff `routing` and `drc` pass | P5, C4 |
| static IR, func | partition 0.4%, top 2.0%; 3% over both at 1.25 times the load | partition 0.345% VDD, 0.347% VSS at 39.9 mW; top 1.217% VDD, 1.210% VSS at 324.2 mW; both levels at 1.25 times: 1.952% and 1.946% (`doc/ir_drop.rst`) | P5, C4 |
| static IR, shift | same limits; 3% over both | partition 0.116% VDD, 0.117% VSS at 17.2 mW; top 0.526% and 0.524% at 145.9 mW; both levels 0.642% and 0.641% | P5, C4 |
| partition size | planned 27,000 cells | 22,621 synthesized with `CONTEXTS` = 12, 16% under | P5 |
| top size | planned 17,000 cells | 24,907 synthesized, 47% over; 22,095 logic cells, buffers and ties aside | C4 |
| SRAMs | 64 | 64 (eight a partition) | RTL |

Bench, coverage and mutants pass at both levels (`make ci-function`): the ten bench runs pass on the RTL, coverage is
99.6% of lines and 99.1% of branches, and the mutant bars are met at both levels, with the survivors listed in
`runs/function_1.rst`. In S1 the project's own checks passed on the partition's final database and on C4's (the
four-state reset simulation, the scan simulation of both levels through all 19 and 170 chains, the floorplan and
final-database checks, and the stagger gaps on the routed top); flat timing passed every mode and corner but `func`
setup at SS (-8.1 ps). The specification's models (`make model`) pass.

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

## Tools

The project needs the machine's `signoff` command (version 1.6), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and, outside CI, `rumur`
for the Murphi models. The ASAP7 platform of OpenROAD-flow-scripts is used as installed.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command (`.ci/run` calls it): `ci-function` (bench, coverage and mutants at both levels) beside `ci-flow` (the partition through placement, its floorplan and scan check, `signoff --early` on the placed partition, the top's synthesis and `signoff --early` on its netlist) |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make partition-place`, `make cluster-place` | synthesis, floorplan and placement of each level |
| `make partition-final partition-views` | the partition's clock tree, routing, last stage, GDS and its views, one corner a session |
| `make cluster-cts cluster-grt cluster-route cluster-eco cluster-final` | the top's stages after placement, each from the one before; `cluster-route-probe` runs the router's first passes on the global route and sorts its markers |
| `make views` | the hand-off views of both levels from their routed databases (`build/views/`), checked by `scripts/check_views.sh` |
| `make checks` | the project's own checks (`scripts/checks.mk`): `four-state`, `scan-sim-partition`, `scan-sim-cluster`, `checks-partition`, `checks-cluster`, `flat-timing`, `stagger-routed`, `ir-table` |
| `make ir-doc` | the IR table of `doc/ir_drop.rst` and the top's IR maps from the full runs under `build/signoff` |
| `make signoff` | both levels from a clean checkout to GDS, the views, the full `signoff run` of each level and shift variant, and `make checks`; it runs outside CI. Each stage's wall time goes to `build/signoff_times.log`, and `SIGNOFF_FROM=stage` resumes a cut-off run at that stage from what `build/` holds |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` holds every result; a clean checkout rebuilds everything from committed files.

`make signoff` takes more than one eight-hour session on this machine's 15 cores. In S1 the stages took: the
partition to GDS 49 min and its views 2 min; the top's placement 15 min, clock tree 4 min, global route 10 min,
detailed route 70 min, and its last stage 11 min. The repair stage took about 2 hours there, most of it a second
route of the whole top after a failed one; a route without that failure should take a fraction of it, not yet
measured. The partition's full runs took 40 and 36 minutes on three jobs each; the top's groups without `drc` took
from 2 to 28 minutes each on two to four jobs, and the top's `drc` 31 minutes alone on 14 jobs. A cut-off run
resumes at a stage with `make signoff SIGNOFF_FROM=stage`, for example `SIGNOFF_FROM=cluster-eco`, from what
`build/` holds.
