Release 1.0: the clean build
============================

The release build is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the release commit, 9f03f39,
whose RTL, constraints and flow are C6's (``closure_c6.rst``); the commit only splits the sign-off runs of
``make signoff`` into a stage for each configuration and one for the project's checks. The clone's ``build/`` was a
link to a new, empty folder in the machine's cache, not C5's or C6's. The stages ran from the project's own shell
on this machine's 15 cores (47 GB), at the thread counts that the Makefiles fix.

The partition's two release runs read only the partition's results, so they were left out of the serial stages
(``SIGNOFF_STAGES`` given on the command line without ``signoff-tfp_partition`` and
``signoff-tfp_partition_shift``) and ran beside the top's stages as make's own stages, ``make
signoff-tfp_partition JOBS=3 SIGNOFF_FLAGS=--release`` and the same for ``tfp_partition_shift``, side by side, once
``partition-views`` had passed. The command line of the serial stages:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_STAGES="partition-final partition-views cluster-place cluster-ir-early
     cluster-cts cluster-grt cluster-route cluster-eco cluster-final views signoff-tfp_cluster signoff-tfp_cluster_shift
     signoff-checks"

A first start of the default stage list was stopped two minutes in, during the partition's synthesis, and its
folder emptied, so that the partition's runs would not run twice; the build below started again from empty at
02:59:53. Beside the stages ran, besides the partition's runs: CI (``.ci/run``) on a clean clone of the release
commit at the lowest priority during the partition's stages (passed, 667 s), and a probe of C6's routed database in
C6's own build folder (``make cluster-pre-repair-hold``, 158 s, one thread; section 4).

1. The stages
-------------

Wall times from the build's ``signoff_times.log``; peak memory is the machine's used memory (``free``, sampled every
20 s) during the stage, with what ran beside it, and the largest process at that sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Beside it
   * - ``partition-final`` (synthesis to GDS)
     - 2,198 s (S1: 2,927 s); detailed route 1,289 s, 12.9 GB
     - 13.2 GB
     - CI at the lowest priority, for its first 11 minutes
   * - ``partition-views`` (one corner a session)
     - 96 s
     - 1.5 GB
     -
   * - ``cluster-place`` (synthesis to placement)
     - 752 s
     - 20.0 GB (placement 7.2 GB)
     - both partition release runs
   * - ``cluster-ir-early``
     - 496 s
     - 12.0 GB
     - both partition release runs
   * - ``cluster-cts``
     - 776 s
     - 8.9 GB
     - both partition release runs, to their end
   * - ``cluster-grt`` with each mode's repair and judgement
     - 993 s
     - 3.9 GB
     -
   * - ``cluster-route``
     - 3,020 s (detailed route 3,003 s, 0 markers)
     - 21.3 GB (router 21.2 GB)
     -
   * - ``cluster-eco``
     - 1,741 s
     - 19.6 GB
     -
   * - ``cluster-final``
     - 678 s
     - 6.4 GB
     - the probe of section 4 (170 s)
   * - ``views`` (both levels)
     - 928 s
     - 2.6 GB
     - the shift edges of section 4, one corner a session
   * - ``signoff-tfp_partition`` (beside, 3 jobs)
     - 1,783 s
     -
     - the top's stages
   * - ``signoff-tfp_partition_shift`` (beside, 3 jobs)
     - 1,829 s
     -
     - the top's stages
   * - ``signoff-tfp_cluster`` (8 jobs)
     - 3,034 s
     - 25.8 GB
     -
   * - ``signoff-tfp_cluster_shift`` (8 jobs)
     - 3,008 s
     - 30.0 GB
     -
   * - ``signoff-checks`` (``make -k checks``)
     - 1,828 s
     - 4.1 GB
     -

From the start of ``partition-final`` (02:59:53) to the end of ``signoff-checks`` (08:25:41): 5 hours 26 minutes,
``make signoff`` exit 0.

2. The release verdicts
-----------------------

Each release run's last line, from ``build/signoff_NAME.log``. A release run fails on any open item; none of the
four had one. Each run's ``record`` group compared its figures with ``runs/signoff.csv`` (the figures of S1 and
C6) and passed.

.. code-block:: text

   SIGNOFF PASS tfp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_partition_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_cluster: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tfp_cluster_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``tfp_cluster`` (3,034 s on 8 jobs, ``drc`` 3,026 s of it; peak 26.5 GB in its first minutes): setup ``func``
+90.0 ps at SS (``u_partition_1/result_valid`` to ``u_reorder/entry_result[350]``), hold ``func`` +5.1 ps at FF
(a scan path, ``u_stream_hash/g_entry[14].u_key_low/q[0]`` to ``g_entry[13].u_target/q[11]/SI``), ``capture``
+7.2 ps at FF (``time_base[27]`` to ``u_ingress/time_now_base[17]``), ``shift`` +5.1 ps at FF, output setup in
``shift`` +294.6 ps at SS, ``capture`` setup +1.518 ns at SS; port skew 17.4 ps at SS (mean arrival 431.8 ps at SS,
333.4 ps at TT, 281.2 ps at FF); power 324.49 mW; static drop 1.217% of VDD and 1.210% of VSS against the top's
2.0%; 637,236 um of wire, cell area 4,118.8 um2. It ran 31 groups against C6's 30: ``record``, which a run with
``--record`` writes rather than judges, passed here with 23 items.

``tfp_partition`` and ``tfp_partition_shift`` (1,783 s and 1,829 s, 3 jobs each, side by side): setup +12.4 ps at
SS, hold +1.7 ps at FF (``scan_in[16]`` to ``stage12_recovery[35]/SI``), power 39.875 mW and 17.233 mW, static
drop 0.345% / 0.347% in ``func`` and 0.116% / 0.117% in ``shift`` against the partition's 0.4%, as in S1.


3. The release build against C6
-------------------------------

Placement has had the same inputs since C5, and the flow runs at fixed thread counts, so the clean build was
expected to repeat C5's placement and C6's route. It did, byte for byte. ``scripts/compare_builds.sh`` compared
every result of the release build (databases, netlists, DEF, SDC, SPEF, GDS) with the same file in C6's build
folder, which holds S1's partition, C5's placement of the top and C6's top from the tree stage on: 66 files are the
same byte for byte, 9 SDC files written by the timer are the same once sorted (they list the macros' derates in
another order), and the 8 SPEF and GDS files are the same but for their dates (GDS compared record by record with the
dates blanked, ``scripts/gds_same.py``: 4,376,477 records for the partition, 13,150,651 for the top); none differs.
Excerpt:

.. code-block:: text

   partition  3_place.odb                        same
   partition  6_final.odb                        same
   partition  6_final.gds                        same but for dates
   cluster    3_place.odb                        same
   cluster    4_cts.odb                          same
   cluster    5_1_grt.odb                        same
   cluster    5_route_routed.odb                 same
   cluster    5_route.odb                        same
   cluster    6_final.odb                        same
   cluster    6_final.v                          same
   cluster    6_final.spef                       same but for dates
   cluster    6_final.gds                        same but for dates

Against C5's kept copy, the top is the same to ``3_place.odb`` and differs from ``4_1_cts.odb`` on, where C6 was
rebuilt. The partition's 16 views equal S1's but for the dates; C6's build folder held no views of C6's top (its
``views`` stage was not run on C6), so the top's views have no earlier copy.

So every figure of the stages is C6's, and the logs give the same lines. Item by item, against the README's targets
and C6's record:

.. list-table::
   :header-rows: 1

   * - Item
     - Release build
     - C6 (or S1, C5)
   * - synthesized cells
     - partition 22,621 (3,903 flops), top 24,907
     - the same (S1, C5)
   * - placed wire length (legalized HPWL)
     - partition 135,473.5 um, top 561,777.5 um
     - the same databases
   * - partition route
     - 0 markers, 179,766 um
     - S1: the same
   * - top route
     - 8 passes: 15,005, 4,065, 3,250, 244, 14, 1, 1, 0 markers; 637,239 um
     - the same (C6: 2,813 s of detailed route, here 3,003 s)
   * - hold cells, tree stage
     - 238 (si 71, input_port 66, top 101)
     - the same
   * - hold cells, global route (``5_1_grt_check_func.rpt``)
     - 1,370, 139.8 um2, 3.08% (si 902, input_port 108, top 360)
     - the same
   * - global-route judgement at FF
     - ``func`` 7.0 ps scan / 19.4 ps rest, ``capture`` 19.4 ps, ``shift`` 7.0 / 13.1 ps; ``func`` setup +22.5 ps at SS
     - the same
   * - the routed top before the repair stage (section 4)
     - ``func`` -1.6 ps, ``capture`` -6.7 ps, ``shift`` 3.5 ps at FF
     - the same (named on C6's kept database)
   * - repair stage
     - ``func`` 5 cells, ``capture`` 2, ``shift`` none; its route 47 then 0 markers, 14 nets, all routed; after it
       ``func`` 5.1 ps, ``capture`` 5.0 ps, ``shift`` 5.4 ps at FF, ``func`` setup +88.9 ps at SS
     - the same
   * - hold cells on the final top (``scripts/hold_classes.tcl``)
     - 1,377, 140.5 um2 (si 904, input_port 113, top 360); 7 new since the global route (si 2, input_port 5)
     - C6: 1,377
   * - final cells (``6_cells.rpt``)
     - the same report as C6's, file for file
     - C6
   * - partitions' clock pins (``6_clock_structure.rpt``)
     - the same report as C6's: 265.6 to 282.8 ps at SS, 155.0 to 169.4 ps at FF
     - C6
   * - shift group edges at SS, TT and FF (``scripts/shift_edges.tcl``)
     - group means 481.6 / 1,677.1 / 1,716.3 ps at SS, 374.0 / 1,252.3 / 1,286.9 at TT, 315.8 / 1,025.6 / 1,056.9
       at FF; least band spare 68.4 ps (group 0 at SS); ports' least slack in ``shift`` +294.6 ps (setup, group 1's
       outputs at SS) and +1,123.7 ps (hold, group 3's inputs at SS)
     - the same at SS and FF (C6 ran no TT)
   * - chain table (``scripts/scan_chain_table.tcl`` to a scratch file)
     - 170 chains, 34,954 flops; equal to the committed ``doc/scan_chains.rst``
     - the same
   * - ``make checks`` (stage ``signoff-checks``)
     - every item passes: four-state, scan simulation of both levels (19 and 170 chains, 204 to 212 flops, 3.92%
       apart), floorplan and final checks (``hold_buffers_top`` 3.09%, ``hold_buffers_cluster`` 5.36%, SLVT 25.75%
       and 13.08%), flat timing (``func`` setup +11.4 ps at SS, hold +3.4 ps at FF; insertion 487.3 / 324.3 ps; skew
       94.4 / 64.6 ps), stagger gaps (least 516.1 ps, group 3 to 0 at SS), ``ir_table`` PASS (1.952% / 1.946% over
       both levels at 1.25 times the ``func`` load, 0.642% in ``shift``)
     - C6: the same figures
   * - ``tfp_cluster_shift`` release run
     - power 146.08 mW, static drop 0.526% of VDD and 0.524% of VSS
     - C6: the same
4. Read beside the build
------------------------

These read the build's databases; into its results folder they wrote only the probe's empty SDC (its reports went to build/cluster/pre_repair/).

The routed top before the repair stage (X1 of the design review). ``make cluster-pre-repair-hold``, in a checkout
of commit 922bd03 whose ``build/`` is a link to the release build's folder, once ``cluster-eco`` had passed (170 s):
it extracts the routed database that the repair stage keeps, ``5_route_routed.odb``, and times each mode on it
alone. The reports equal those of the same probe on C6's kept database, line for line:

.. code-block:: text

   func     hold FF     -1.6 ps   setup SS     88.9 ps
   capture  hold FF     -6.7 ps   setup SS   1518.2 ps
   shift    hold FF      3.5 ps   setup SS    294.6 ps
   -1.6  time_base[36] -> u_ingress/time_now_base[26]$_DFF_P_        (func; through input424, BUFx2)
   -6.7  time_base[36] -> u_ingress/time_now_base[26]$_DFF_P_        (capture; then time_base[15] -1.7, time_base[20] -1.5)
    3.5  u_reorder/entry_result[294]$_DFFE_PP_ -> entry_result[444]  (shift)

The repair stage took them with ``func``'s five cells on the ``time_base`` paths and ``capture``'s two, as in C6;
its checks after its route passed in every mode (``5_eco_check_*.rpt``: ``func`` hold 5.1 ps, ``capture`` 5.0 ps,
``shift`` 5.4 ps at FF; setup ``func`` +88.9 ps, ``shift`` +294.6 ps, ``capture`` +1,518.2 ps at SS). The stage
did not have to put a hold cell where ``func`` setup pays for it, so X1's failing case did not arise.

The shift group edges, ``scripts/shift_edges.tcl`` on ``6_final.odb`` with ``6_final.spef``, one corner a session
(``EDGES_CORNER`` slow, typ, fast; ``CLUSTER_VIEWS`` the partition's views). A first try from a script without
``CLUSTER_ROOT`` in its environment stopped at once on that (exit 1) and was run again with it:

.. code-block:: text

   EDGE slow group 0 top registers 1480 mean 481.6 partition pins 290.1 to 334.4 ps
   EDGE slow group 1 top registers  832 mean 1677.1 partition pins 1391.2 to 1640.0 ps
   EDGE slow group 3 top registers 1430 mean 1716.3 partition pins 1410.0 to 1665.0 ps
   EDGE typ group 0 top registers 1480 mean 374.0 partition pins 233.2 to 267.9 ps
   EDGE typ group 1 top registers  832 mean 1252.3 partition pins 1045.3 to 1222.1 ps
   EDGE typ group 3 top registers 1430 mean 1286.9 partition pins 1060.4 to 1242.2 ps
   EDGE fast group 0 top registers 1480 mean 315.8 partition pins 202.5 to 232.5 ps
   EDGE fast group 1 top registers  832 mean 1025.6 partition pins 860.0 to 1001.0 ps
   EDGE fast group 3 top registers 1430 mean 1056.9 partition pins 872.7 to 1017.7 ps
   PORTS slow group 1 inputs setup 1207.8 hold 1200.9 outputs setup 294.6 hold 1950.7 ps
   PORTS slow group 3 inputs setup 1164.9 hold 1123.7 outputs setup 336.1 hold 1953.1 ps

Against the tester bands (drive and strobe 2.15 to 2.55 ns for group 0, 2.90 to 3.75 for group 1, 2.90 to 3.80 for
group 3), 2.0 ns after each mean leaves at least 165.8, 125.6 and 156.9 ps at the bands' early ends (FF) and 68.4,
72.9 and 83.7 ps at their late ends (SS): the least spare is 68.4 ps, group 0 at SS, over the 50 ps required.

The hold cells by class on the final top, ``scripts/hold_classes.tcl`` with ``HOLD_ODB`` the final database and
``HOLD_BEFORE_ODB`` the global route's. Its first run crashed OpenROAD (signal 11) where the script cleared the
session's database to read the second one; the script now reads the earlier database into a database of its own
(commit e225614), and gave:

.. code-block:: text

   HOLD all 1377 cells, 140.5 um2: si 904 input_port 113 from_partition 0 to_partition 0 output_port 0 top 360
   HOLD new 7 cells, 0.7 um2: si 2 input_port 5 from_partition 0 to_partition 0 output_port 0 top 0
   SI 3712 scan paths between top flops, 2204 of them between flops on different clock leaves

The chain table, ``scripts/scan_chain_table.tcl`` with ``SCAN_TABLE_OUT`` a scratch file, from the release build's
``5_1_grt.odb`` and the partition's ``6_final.odb``: 170 chains, 34,954 flops on chains (3,903 scan flops a
partition, 3,730 at the top); the file equals the committed ``doc/scan_chains.rst``.

5. The hand-off views
---------------------

``views`` wrote the 16 views of each level, and ``scripts/check_views.sh`` passed on both, in the stage and again
by hand:

.. code-block:: text

   PASS build/views/partition: 16 views of tfp_partition
   PASS build/views/cluster: 16 views of tfp_cluster

6. Where the build was cut
--------------------------

Nowhere: the build ran to its end in one session, so no stage was resumed with ``SIGNOFF_FROM``. ``make ir-doc``
then wrote ``doc/ir_table.rst`` and the IR maps from the release runs (``CHECKS_SIGNOFF`` the release build's
sign-off folder).
