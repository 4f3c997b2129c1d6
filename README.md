# Chaiya-TFP

Chaiya-TFP is the stream filter, policer and IEEE 802.1CB duplicate-elimination cluster of a 24-port 25 Gb/s TSN
switch. It takes one frame descriptor per cycle from the parser, identifies the frame's stream by a seeded hash of
MAC address and VLAN, checks it against the stream's filter, meters it with a two-rate meter, runs vector, match or
individual sequence recovery on it, and returns a 40-bit verdict to the traffic manager in arrival order. It is
built in ASAP7 at 900 MHz as a top level, `tfp_cluster`, holding eight identical hardened partitions,
`tfp_partition`, of 256 streams each, with 64 SRAMs in all.

![placed cluster top](doc/images/cluster_placed.png)

**Status: not signed off.** The partition is routed to GDS with its views, and its full `signoff run` (with
`--record`) gives SIGNOFF PASS. Its shift variant passes every check but `record`, which has no row for it yet.
The top has its scan chains, group clock trees and global route, but its detailed route has not finished, so it has
no GDS, and its full `signoff run` fails every check that needs a routed database. Every open item is in
`signoff/pending` with its figure and cause. The routed partition is in `doc/images/partition_routed.png`.

**RTL freeze.** The RTL is frozen from commit ea733b8. A later change to `rtl/` needs a reason from a report, a
review or a failing test, named in its commit message. Coverage runs in CI.

## Targets and measured results

Figures are from the runs named in the last column; the records in `runs/` give the commit and the report lines.
P4 is the routed partition, C2 the top after its clock tree and global route, K1 the project's own checks.

| Target (requirement) | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | one descriptor a cycle, 893 Mpps | `accepted_per_cycle` 1.000, 900 Mpps at 1.111 ns | bench run `workload` |
| latency without contention | at most 16 cycles | 13 cycles | bench run `latency` |
| partition setup at SS | 1.111 ns, every mode | routed: WNS +12.4 ps, TNS 0; every mode and corner passes (signoff) | P4 |
| partition hold at FF | clean in every mode | routed: +1.7 ps, at a `scan_in` port; every mode passes (signoff) | P4 |
| top setup at SS | 1.111 ns, every mode | global route: WNS +0.8 ps, TNS 0; not routed | C2 |
| top hold at FF | clean in every mode | global route: +10.0 ps; not routed | C2 |
| hold buffers | under 8% of cell area | partition 5.71%; top 4.01% at global route, 5.54% over both levels | P4, C2, K1 |
| core clock insertion | at most 595 ps | **725 ps at SS** (not met) | C2 |
| core clock skew | within 100 ps | **172 ps at SS, 102 ps at FF** (not met) | C2 |
| SLVT cells | at most 32% | partition 11.2%; top 25.9%, 13.0% over both levels | P4, C2, K1 |
| scan chains | at most 600 flops, within 5% | 170 chains of 204 to 212 flops, 3.9% apart; partition 19 of 205 and 206 shifted on the routed netlist | C2, K1 |
| stagger groups | each at most 30% of scan flops | 26.6%, 24.7%, 22.3%, 26.4% | C2 |
| stagger gaps | at least 0.5 ns, every corner | SS at least 533.0 ps; **FF 448.1 and 434.2 ps** (not met) | C2 |
| partition floorplan | 3:2 at 54% | 154.332 x 102.870 um, 53.2% routed, 54.8% with the unspent hold budget | P4 |
| top floorplan | 2:1, channels at most 12 um | 673.328 x 336.664 um, 11.988 um channels | C2 |
| pin edges | descriptors west, verdicts east, APB and scan south | as required; the `clk` pin reaches 0.1 um below the die | C2, K1 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition as required; top not routed | P4 |
| static IR, func | partition 0.4%, top 2.0% | partition 0.35% VDD and 0.35% VSS at 39.9 mW (SRAM power as specified, so an estimate); top not run on a routed database (placed estimate 1.49% VDD, 1.40% VSS) | P4, C1 |
| static IR, shift | same limits | partition 0.12% on both rails; top not run | P4 |
| partition size | planned 27,000 cells | 22,618 synthesized with `CONTEXTS` = 12, 16% under | P2 |
| top size | planned 17,000 cells | 24,805 synthesized, 46% over | C1 |
| SRAMs | 64 | 64 (eight a partition) | RTL |

Bench, coverage and mutants pass at both levels (`make ci-function`): the ten bench runs pass on the RTL, coverage is
99.6% of lines and 99.1% of branches, and the mutant bars are met at both levels, with the survivors listed in
`runs/function_1.rst`. The four-state reset simulation passes (K1). The specification's models (`make model`) pass.
Not run yet: the top's routed sign-off, flat timing on routed netlists, and the top's scan simulation on its final
netlist.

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
| `doc/` | specification, interface, design review, models, integration notes |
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
| `make cluster-cts cluster-grt cluster-route cluster-final` | the top's stages after placement, each from the one before |
| `make checks` | the project's own checks (`scripts/checks.mk`): `four-state`, `scan-sim-partition`, `scan-sim-cluster`, `checks-partition`, `checks-cluster`, `flat-timing` |
| `make signoff` | both levels from a clean checkout to GDS, the full `signoff run` of each level and shift variant, and `make checks`; it takes hours and runs outside CI |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` holds every result; a clean checkout rebuilds everything from committed files.
