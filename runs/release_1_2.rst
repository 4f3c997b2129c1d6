Release 1.2: hold-cell recovery against release 1.1
===================================================

Release 1.2 stitches the scan chains again by clock leaf after each level's clock tree, so that most of the hold
cells that release 1.1 spends on Q to SI paths between clock leaves are not needed (``scan_leaves_1_1.rst``). Its
RTL, constraints, testbench, interface and list of views are release 1.1's. Its flow changes in four places:

- the restitch stage at both levels (commit 7831ccd, ``flow/common/restitch.tcl``; ``hold_recovery_1.rst``,
  section 1);
- the partition's paths from its scan inputs repaired to a hold margin of their own, 25 ps, at global route
  (commit 077e824; the same record, section 2);
- at the top, a pin buffer beside each partition's ``clk`` as the branch's last stage, so that the run across the
  spine keeps to the clock layers (commit 47aed1b; section 4);
- at the top, the groups' partition pins matched on the routed top by flavour swaps before the repair stage,
  pin buffers first (commits 8629dc4 and e4d572b, ``flow/cluster/column_balance.tcl``; section 4).

This record compares release 1.1's clean build (R1.1, ``release_1_1.rst``) with the release 1.2 development build:
the partition P7 (rebuilt from its tree stage on release 1.1's placement) and the top C11 (C8's placement on P7's
views, rebuilt from its tree stage as C9 and from its repair stage as C11), each judged by whole ``--record`` runs
of its two configurations, which renewed ``runs/signoff.csv``, and by the parts of ``make checks`` run one by one.
The clean release build of the release commit, ``make signoff SIGNOFF_FLAGS=--release`` from an empty ``build/``,
has not run yet (section 4).

1. Every target against release 1.1
-----------------------------------

Slack is setup at SS and hold at FF. A "whole run" is ``signoff run`` of the configuration named, with ``--record``,
on the development build; ``checks`` names a part of ``make checks`` run on its own on the same build
(``four-state``, ``scan-sim-partition``, ``scan-sim-cluster``, ``checks-partition``, ``checks-cluster``,
``stagger-routed``, ``flat-timing``, ``ir-table``); the probes are ``scripts/shift_edges.tcl``,
``scripts/scan_leaves.tcl`` and ``scripts/port_slack_compare.py`` on the final databases.

.. list-table::
   :header-rows: 1
   :widths: 18 20 27 35

   * - Target
     - Limit
     - R1.1
     - 1.2 development build (P7, C11)
   * - throughput
     - one descriptor a cycle, 893 Mpps
     - 900.09 Mpps, ``accepted_per_cycle`` 1.000
     - 900.09 Mpps, ``accepted_per_cycle`` 1.000 (whole run ``tfp_cluster``, ``bench`` and ``goals``)
   * - latency without contention
     - at most 16 cycles
     - 13 cycles
     - 13 cycles (the same run)
   * - partition setup at SS
     - positive, every mode
     - +14.6 ps
     - +6.9 ps in ``func``; ``shift`` +1.185 ns, ``capture`` +1.083 ns (P7, whole runs ``tfp_partition`` and ``_shift``, ``slack``)
   * - partition hold at FF
     - clean, every mode
     - +1.7 ps
     - +4.5 ps in every mode (the same runs)
   * - top setup at SS
     - positive, every mode
     - ``func`` +51.4 ps, ``shift`` +281.9 ps, ``capture`` +1.497 ns
     - ``func`` +76.0 ps, ``shift`` +264.9 ps, ``capture`` +1.526 ns (C11, whole run ``tfp_cluster``, ``slack``)
   * - top hold at FF
     - clean, every mode
     - ``func`` +5.0 ps, ``capture`` +9.6 ps, ``shift`` +5.0 ps
     - ``func`` +5.3 ps, ``capture`` +8.4 ps, ``shift`` +5.3 ps (the same run)
   * - flat setup at SS, ``func``
     - positive
     - +23.4 ps, inside a partition
     - +19.8 ps, inside a partition (``checks``, ``flat-timing``)
   * - flat hold at FF
     - clean, every mode
     - ``func`` +5.0 ps, ``capture`` +7.3 ps, ``shift`` +7.1 ps
     - ``func`` +5.3 ps (inside the top; +6.0 inside a partition), ``capture`` +8.4 ps, ``shift`` +9.0 ps (``checks``, ``flat-timing``)
   * - core clock insertion
     - at most 595 ps
     - 480.4 ps at SS, 315.9 ps at FF
     - 491.0 ps at SS, 337.3 ps at FF (``checks``, ``flat-timing``)
   * - core clock skew
     - within 100 ps; at most 80 ps at SS (release 1.1's bar)
     - 62.9 ps at SS, 43.9 ps at FF
     - 68.9 ps at SS, 60.3 ps at FF (``checks``, ``flat-timing``); C8, before the column fixes, 91.2 ps at SS
   * - partitions' clock pins
     - about 6 ps apart, routed (not budgeted)
     - 270.2 to 276.4 ps at SS (6.2 ps), 5.4 ps at FF
     - 289.6 to 294.4 ps at SS (4.8 ps), 8.4 ps at FF (C11, ``6_clock_structure.rpt``; ``5_column_balance.rpt``)
   * - partition's macro lead at SS
     - about 30 ps (late means)
     - 29.0 ps
     - 32.9 ps (P7, ``FLW-0979``); the swaps stop where one more would take a macro input under the 10 ps margin
   * - least macro input hold at FF
     - above the flow's 10 ps margin, no hold cell
     - 10.2 ps, 0 inputs under 10 ps, 0 cells
     - 10.2 ps, 0 inputs under 10 ps, 0 cells (P7, ``make partition-clock``)
   * - core port registers' clock skew
     - at most 55.6 ps
     - 18.4 ps at SS, 16.0 ps at TT, 15.8 ps at FF
     - 19.9 ps at SS, 20.7 ps at TT, 21.8 ps at FF; mean arrival 426.3 / 333.6 / 284.6 ps (whole run ``tfp_cluster``, ``clocks``)
   * - hold buffers
     - under 8% of cell area; partition under 2% and top under 2.5% for release 1.2
     - partition 5.71%, top 3.75%, both levels 5.45%
     - partition 0.91%, top 1.36%, both levels 0.98% (``checks``: ``hold_buffers_partition``, ``_top``, ``_cluster``)
   * - Q to SI hold cells
     - down at least three quarters at each level
     - partition 1,922, top 1,062
     - partition 182 (-90.5%), top 78 (-92.7%) (``scripts/scan_leaves.tcl``; section 2)
   * - SLVT cells
     - at most 32%
     - partition 11.19%, top 25.46%, both levels 13.06%
     - partition 12.03%, top 26.59%, both levels 14.00% (``checks``)
   * - scan chains
     - at most 600 flops, within 5%
     - 170 chains of 204 to 212 flops, 3.92% apart; 112,370 bits shifted, 0 wrong
     - the same chains; 112,370 bits shifted, 0 wrong, 32,532 captured bits unloaded, 0 wrong (``checks``, ``scan-sim-cluster``)
   * - stagger groups
     - each at most 30% of scan flops
     - 26.6%, 24.7%, 22.3%, 26.4%
     - the same (``checks``, ``checks-cluster``)
   * - stagger gaps
     - at least 0.5 ns, every corner
     - 525.6 ps at SS, 567.4 ps at FF at least
     - 522.5 ps at SS, 578.0 ps at FF at least (``checks``, ``stagger-routed``)
   * - shift bands' least spare
     - at least 50 ps
     - 71.1 ps (group 1 at SS)
     - 81.5 ps (group 3 at SS; the bands' early ends leave 122.7 ps or more at FF) (``scripts/shift_edges.tcl``)
   * - scan ports' ``shift`` slack
     - against release 1.1 (reported)
     - least setup 281.9 ps at SS, least hold 1,135.7 ps
     - least setup 264.9 ps at SS, least hold 1,129.9 ps; largest loss on one port 181.8 ps (``scan_in[58]`` at SS, 1,297.3 to 1,115.5 ps) (``release_1_2/port_slack_shift.txt``)
   * - top routing
     - 0 markers; signoff ``routing``, ``lvs``, ``drc``
     - 0 markers, 633,176 um
     - 0 markers, 639,620 um; ``routing``, ``lvs``, ``drc`` pass (whole run ``tfp_cluster``)
   * - power
     - (reported)
     - ``func`` 324.64 mW, ``shift`` 146.12 mW; partition 39.873 / 17.232 mW
     - ``func`` 324.44 mW, ``shift`` 145.57 mW; partition 39.868 / 17.173 mW (whole runs)
   * - static IR, ``func``
     - partition 0.4%, top 2.0%, 3% over both at 1.25 times
     - partition 0.345% / 0.347%, top 1.217% / 1.210%, both 1.952% / 1.946%
     - partition 0.345% / 0.347%, top 1.217% / 1.210%, both 1.952% / 1.946% (whole runs; ``checks``, ``ir-table``)
   * - static IR, ``shift``
     - the same limits
     - partition 0.116% / 0.117%, top 0.526% / 0.524%, both 0.642% / 0.641%
     - partition 0.116% / 0.117%, top 0.524% / 0.522%, both 0.640% / 0.639% (whole runs; ``checks``, ``ir-table``)
   * - synthesized cells
     - about 22,600 and 25,000
     - partition 22,621, top 24,907
     - the same (whole runs, ``size``)
   * - placed cells over both levels
     - about 224,000 for release 1.1; about 12,300 fewer expected
     - 224,100 (8 x 24,335 + 29,420)
     - 209,099 (8 x 22,603 + 28,275; ``slvt_cluster`` in ``checks-cluster``), 15,001 fewer
   * - top cell area
     - (recorded)
     - 4,141.7 um2
     - 4,032.2 um2 (whole run ``tfp_cluster``, ``placement``)
   * - floorplans, pins, layers
     - as required
     - partition 154.332 x 102.870 um, top 673.328 x 336.664 um
     - the same (``checks-partition``, ``checks-cluster``)
   * - ``make checks``
     - passes
     - passes (2,050 s)
     - each part passes when run on its own on the development build; not run as one command

2. Hold cells, placed cells, area, scan wire and power
------------------------------------------------------

Hold cells by class on each level's final database (``scripts/scan_leaves.tcl``; a class names the path that the
cell stands on, and the cells on the scan ports' paths are counted apart from those between flops):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, R1.1
     - Partition, P7
     - Top, R1.1
     - Top, C11
   * - Q to SI between flops (``q_to_si``)
     - 1,922
     - 182
     - 1,062
     - 78
   * - scan input port to SI (``port_to_si``)
     - 13
     - 19
     - 0
     - 0
   * - functional input ports (``input_port``)
     - 103
     - 104
     - 278
     - 138
   * - from a partition (``from_partition``)
     - 0
     - 0
     - 0
     - 1
   * - inside the level (``top``)
     - 10
     - 7
     - 337
     - 378
   * - all
     - 2,048 (209.0 um2)
     - 312 (31.8 um2)
     - 1,677 (171.1 um2)
     - 595 (60.7 um2)

The Q to SI class falls by 90.5% in the partition and by 92.7% at the top, over the three quarters asked for. Over
both levels, 8 x 2,048 + 1,677 = 18,061 hold cells become 8 x 312 + 595 = 3,091.

Placed cells, area, wire and power (each level's whole runs; placed cells without fill, tap, decap and macros):

.. list-table::
   :header-rows: 1

   * - Figure
     - R1.1
     - 1.2 development build
   * - placed cells, partition
     - 24,335
     - 22,603 (P7)
   * - placed cells, top
     - 29,420
     - 28,275 (C11)
   * - placed cells, both levels
     - 224,100
     - 209,099
   * - standard-cell area in sign-off, partition
     - 3,596.46 um2
     - 3,419.86 um2 (-4.9%)
   * - standard-cell area in sign-off, top
     - 4,141.67 um2
     - 4,032.16 um2 (-2.6%)
   * - scan path, partition, flop to flop by location
     - 9,658 um
     - 15,773 um (the restitch report)
   * - scan path, top, flop to flop by location
     - 14,983 um
     - 17,935 um (the restitch report)
   * - routed wire, partition
     - 179,766 um
     - 185,250 um
   * - routed wire, top
     - 633,176 um
     - 639,620 um
   * - power, partition, ``func`` / ``shift``
     - 39.873 / 17.232 mW
     - 39.868 / 17.173 mW
   * - power, top with its partitions, ``func`` / ``shift``
     - 324.64 / 146.12 mW
     - 324.44 / 145.57 mW

The leaf order costs scan wire at both levels (a leaf's flops lie in a box of about 10 um, where the location stitch
ran along two-row bands), and the routed wire grows by 3.1% in the partition and 1.0% at the top. Power moves little:
the hold cells removed are small and their nets short, and most of the power is the SRAMs' (318.94 mW of the top's
``func`` figure, 318.98 mW in release 1.1).

3. The restitch at both levels
------------------------------

The stage's reports: ``release_1_2/partition_restitch.rpt`` (P7's tree stage) and ``release_1_2/cluster_restitch.rpt``
(C9's tree stage, which C11 keeps), their summaries:

.. code-block:: text

   partition: all: 19 chains, 3903 flops; joins between leaves 2437 before, 311 after, 136 of them with capture later
     than launch; worst lag 7.6 ps; scan path 9658 um before, 15773 um after (flop to flop, by location); 12 resizer
     buffers removed from the old scan nets
   top: all: 18 chains, 3730 flops; joins between leaves 2228 before, 341 after, 151 of them with capture later than
     launch; worst lag 17.6 ps; scan path 14983 um before, 17935 um after (flop to flop, by location); 96 resizer
     buffers removed from the old scan nets

Each chain keeps its ``scan_in`` and ``scan_out`` bit, its group and its length, so ``doc/scan_chains.rst``,
regenerated by ``scripts/scan_chain_table.tcl`` from C11's ``5_1_grt.odb`` and P7's ``6_final.odb``, is unchanged.
Each scan port's ``shift`` slack at SS, TT and FF against release 1.1 is in ``release_1_2/port_slack_shift.txt``.
The restitch's failures, each shown once on a damaged copy of the partition's tree-stage database, are in
``release_1_2/restitch_damage.rpt``.

4. The release build
--------------------

Not finished. The release commit is ee15fdd, which renews ``runs/signoff.csv`` from P7's and C11's whole runs; CI
(``.ci/run`` on a clean clone with an empty HOME) passed on it in 732 s. Later commits change documents and run
records only, unless the README names another release commit. The build, ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of ee15fdd placed where the locked files are beside it, with ``build/`` a new empty folder, has
started; it is to be compared file by file with the development build (``scripts/compare_builds.sh``).

So far, from an empty ``build/`` (``build/signoff_times.log``): ``partition-final`` 2,550 s, ``partition-views``
96 s, ``cluster-place`` 794 s, ``cluster-ir-early`` 436 s, ``cluster-cts`` 624 s, ``cluster-grt`` 1,082 s, each exit
0; ``cluster-route`` running. The partition's ``3_place.odb``, ``4_cts.odb``, ``6_eco.odb`` and ``6_final.odb`` and
the top's ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` equal P7's and C11's byte for byte (SHA-1). The
partition's two release runs, beside the top's stages as in release 1.1 (``make signoff-tfp_partition JOBS=3
SIGNOFF_FLAGS=--release`` and the same for ``tfp_partition_shift``, with the locked files beside the clone):

.. code-block:: text

   SIGNOFF PASS tfp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_partition_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's stages from ``cluster-route`` on, its two release runs and ``make checks`` have not finished. The partition's stages up to placement and the top's placement
are expected to repeat release 1.1's and C8's; the whole build took 5 hours 16 minutes for release 1.1.
