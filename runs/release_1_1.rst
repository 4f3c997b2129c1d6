Release 1.1: the clean build
============================

The release build is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the release commit, b9d760b.
Its RTL and constraints are release 1.0's; its flow is P6's for the partition (commit 108829f: the macros' clock
lead set on the routed partition) and C7's for the top (commit 9f93e69: column and spine buffers), both recorded in
``skew_margin_1.rst``. Later commits up to b9d760b change documents only, and b9d760b itself renews
``runs/signoff.csv`` from P6 and C7 (``skew_margin_1.rst``, section 6), so that each release run's ``record`` group
compares its figures with release 1.1's development builds and not with release 1.0's. The clone's ``build/`` was a
link to a new, empty folder in the machine's cache, not P6's or C7's. The stages ran from the project's own shell on
this machine's 15 cores (47 GB), at the thread counts that the Makefiles fix.

As in release 1.0, the partition's two release runs read only the partition's results, so they were left out of the
serial stages (``SIGNOFF_STAGES`` given on the command line without ``signoff-tfp_partition`` and
``signoff-tfp_partition_shift``) and ran beside the top's stages as make's own stages, ``make signoff-tfp_partition
JOBS=3 SIGNOFF_FLAGS=--release`` and the same for ``tfp_partition_shift``, side by side, started by a watcher once
``partition-views`` had passed. The command line of the serial stages:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_STAGES="partition-final partition-views cluster-place cluster-ir-early
     cluster-cts cluster-grt cluster-route cluster-eco cluster-final views signoff-tfp_cluster signoff-tfp_cluster_shift
     signoff-checks"

The build started at 00:54 from an empty folder. Beside it ran: CI (``.ci/run``) on another clean clone of b9d760b
with an empty HOME, at the lowest priority, during the partition's synthesis and placement (passed, 588 s); and the
probes of section 6, in a third checkout of b9d760b whose ``build/`` links to the release build's folder, writing
their reports outside it.

1. The stages
-------------

Wall times from the build's ``signoff_times.log``; peak memory is the machine's used memory (``free -m``, sampled
every 20 s from 01:35, so not during the partition's stages), with what ran beside it, and the largest process at
that sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Beside it
   * - ``partition-final`` (synthesis to GDS)
     - 2,151 s (release 1.0: 2,198 s)
     - not sampled
     - CI at the lowest priority, for its 588 s
   * - ``partition-views`` (one corner a session)
     - 86 s
     - not sampled
     -
   * - ``cluster-place`` (synthesis to placement)
     - 677 s
     - 15.0 GB (placement 6.5 GB), from 01:35
     - the partition's first release runs
   * - ``cluster-ir-early``
     - 416 s
     - 12.3 GB
     - the partition's first release runs
   * - ``cluster-cts``
     - 858 s
     - 8.7 GB
     - the partition's first release runs, to their end
   * - ``cluster-grt`` with each mode's repair and judgement
     - 912 s
     - 24.4 GB (7.1 GB)
     - the partition's second release runs (below)
   * - ``cluster-route``
     - 3,018 s
     - 26.8 GB (router 20.5 GB)
     - the partition's second release runs, to 02:47
   * - ``cluster-eco``
     - 1,386 s
     - 19.2 GB
     -
   * - ``cluster-final``
     - 613 s
     - 6.6 GB
     -
   * - ``views`` (both levels)
     - 1,039 s
     - 2.7 GB
     - the probes of section 6 (2 minutes)
   * - ``signoff-tfp_partition`` (beside, 3 jobs), first and second run
     - 1,544 s and 2,224 s
     -
     - the top's stages
   * - ``signoff-tfp_partition_shift`` (beside, 3 jobs), first and second run
     - 1,555 s and 2,217 s
     -
     - the top's stages
   * - ``signoff-tfp_cluster`` (8 jobs)
     - 3,067 s (``drc`` 3,061 s of it)
     - 25.3 GB
     -
   * - ``signoff-tfp_cluster_shift`` (8 jobs)
     - 2,687 s (``drc`` 2,682 s of it)
     - 28.5 GB
     -
   * - ``signoff-checks`` (``make -k checks``)
     - 2,050 s
     - 4.1 GB (sta 3.3 GB)
     -

The partition's first two release runs passed with ``lock`` not applicable: the clone lay in a folder beside which
there is no copy of the locked limits, so nothing was compared (``lock`` not applicable, 28 passed
each). Release 1.0's runs compared it. A link to the locked limits was laid beside the clone's folder (outside the
repository, which neither holds nor names it), and both partition runs were started again by hand beside the top's
route, with the same make targets and flags (``nice -n 5``); their logs replaced the first ones, which were kept outside
the build's folder. The top's runs started after the link and compared the lock.

2. The release verdicts
-----------------------

Each release run's last line, from ``build/signoff_NAME.log``. A release run fails on any open item. Each run's
``record`` group compared its figures with ``runs/signoff.csv`` (P6's and C7's, renewed in the release commit) and
passed.

.. code-block:: text

   SIGNOFF PASS tfp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_partition_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_cluster: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tfp_cluster_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``tfp_cluster`` (3,067 s on 8 jobs, ``drc`` 3,061 s of it): setup ``func`` +51.4 ps at SS
(``u_partition_0/result_valid`` to ``u_reorder/entry_result[108]``), hold ``func`` +5.0 ps at FF (a scan path,
``u_stream_hash/g_entry[10].u_key_high/q[11]`` to ``g_entry[9].u_key_low/q[27]/SI``), ``capture`` +9.6 ps at FF,
``shift`` +5.0 ps at FF, output setup in ``shift`` +281.9 ps at SS, ``capture`` setup +1.497 ns at SS; port skew of
``core_clk`` 18.4 ps at SS (mean arrival 427.8 ps at SS, 330.8 ps at TT, 279.1 ps at FF); power 324.64 mW; static
drop 1.217% of VDD and 1.210% of VSS against the top's 2.0%; 633,176 um of wire, cell area 4,141.7 um2; ``drc`` ran
the deck on 463 of the die's 2,312 windows, as in release 1.0.

``tfp_partition`` and ``tfp_partition_shift`` (second runs, 2,224 s and 2,217 s, 3 jobs each, side by side): setup
+14.6 ps at SS (``mgmt_request_valid`` to a context register), hold +1.7 ps at FF (``scan_in[16]`` to
``stage12_recovery[35]/SI``), power 39.873 mW and 17.232 mW, static drop 0.345% / 0.347% in ``func`` and 0.116% /
0.117% in ``shift`` against the partition's 0.4%.

``tfp_cluster_shift`` (2,687 s on 8 jobs): power 146.12 mW, static drop 0.526% of VDD and 0.524% of VSS; its
timing items are the same as ``tfp_cluster``'s.

``make checks`` (stage ``signoff-checks``, 2,050 s, exit 0): every item passes, among them (from the build's
``make signoff`` log):

.. code-block:: text

   PASS hold_buffers_partition: 2048 hold buffers, 209.0 of 3659.2 um2 of cells, 5.71%, limit under 8%
   PASS slvt_partition: 2722 of 24335 cells SLVT, 11.19%, limit 32%
   PASS hold_buffers_top: 1677 hold buffers, 171.1 of 4569.4 um2 of cells, 3.75%, limit under 8%, 48 delay line stages not counted
   PASS slvt_top: 7491 of 29420 cells SLVT, 25.46%, limit 32%
   PASS hold_buffers_cluster: 18061 hold buffers, 1843.3 of 33843.3 um2 of cells, 5.45%, limit under 8%, 48 delay line stages not counted
   PASS slvt_cluster: 29267 of 224100 cells SLVT, 13.06%, limit 32%
   PASS chains: 170 chains of 204 to 212 flops, 3.92% apart, limits 600 and 5%
   PASS shift_pattern: 112370 bits out of scan_out after the marker, 0 differ from scan_in
   PASS setup_func_slow: WNS 23.4 ps, TNS 0.0 ps
   PASS insertion_slow: 480.4 ps at u_stream_hash/g_entry[9].u_key_high/q[0]$_SDFF_PN0_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_slow: 62.9 ps, from 417.5 ps at u_partition_3/u_identification.u_macro/clk, limit 100 ps
   PASS hold_func_fast: WNS 5.0 ps, TNS 0.0 ps
   PASS insertion_fast: 315.9 ps at u_ingress/u_frame/q[8]$_DFF_P_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_fast: 43.9 ps, from 272.0 ps at u_partition_3/g_state_word[0].g_half[1].u_state.u_macro/wclk, limit 100 ps
   PASS hold_shift_fast: WNS 7.1 ps, TNS 0.0 ps
   PASS hold_capture_fast: WNS 7.3 ps, TNS 0.0 ps
   STAGGER PASS  (gaps 955.0, 565.3, 964.4, 525.6 ps at SS; 567.4, 1150.1, 579.9, 1130.8 ps at FF)
   ir_table: PASS

The four-state reset simulation and the scan simulations of both levels (19 and 170 chains) pass as in release
1.0. ``hold_buffers_top`` leaves the clock controller's 48 delay-line stages out and reads 3.75%; the flow's own
report counts them and reads 3.85% (section 6).

3. The release build against P6 and C7
--------------------------------------

The flow runs at fixed thread counts and the partition's placement has had the same inputs since S1, so the clean
build was expected to repeat P6's partition and C7's top, whose stages ran at the same commits' flow.
``scripts/compare_builds.sh`` compared every result of the release build (databases, netlists, DEF, SDC, SPEF, GDS)
with the same file in the development build folder, which holds P6 and C7:

.. code-block:: text

   82 files compared: 65 same byte for byte, 9 SDC files the same once sorted (the timer writes the macros'
   derates in another order), 8 SPEF and GDS files the same but for their dates; none differs (exit 0)
   partition  4_1_cts.odb                        same
   partition  6_eco.odb                          same
   partition  6_final.odb                        same
   partition  6_final.gds                        same but for dates
   cluster    3_place.odb                        same
   cluster    4_cts.odb                          same
   cluster    5_1_grt.odb                        same
   cluster    5_route_routed.odb                 same
   cluster    5_route_repaired.odb               same
   cluster    6_final.odb                        same
   cluster    6_final.v                          same
   cluster    6_final.spef                       same but for dates
   cluster    6_final.gds                        same but for dates

The partition was compared once ``partition-views`` had passed, the top once ``cluster-final`` had passed. So every
figure of the stages is P6's and C7's, and their logs give the same lines: the partition's tap choice and macro
lead (section 5), the top's route in 8 passes (15,204, 4,015, 3,406, 172, 14, 1, 1, 0 markers; 633,172 um), the
repair stage's 8 ``func`` cells (``FLW-0980``: before it, hold -14.5 ps at FF and setup 51.3 ps at SS; ``capture``
and ``shift`` had nothing to repair) and its route (2, then 0 markers).

4. Release 1.0 against release 1.1
----------------------------------

Every target of the README, with release 1.0's figure from its release build (``release_1_0.rst``, R1.0) and release
1.1's from this build (R1.1). Each R1.1 figure names the run or report it comes from: a release run is
``signoff run --release`` of the configuration named, ``checks`` is the build's ``make checks`` (stage
``signoff-checks``) with its item, and the probes are those of section 6. Slack is setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 18 20 27 35

   * - Target
     - Limit
     - R1.0
     - R1.1
   * - throughput
     - one descriptor a cycle, 893 Mpps
     - 900.09 Mpps, ``accepted_per_cycle`` 1.000
     - 900.09 Mpps, ``accepted_per_cycle`` 1.000 (release run ``tfp_cluster``, ``bench`` and ``goals``)
   * - latency without contention
     - at most 16 cycles
     - 13 cycles
     - 13 cycles (release run ``tfp_cluster``, ``bench``)
   * - partition setup at SS
     - positive, every mode
     - +12.4 ps
     - +14.6 ps, ``mgmt_request_valid`` to a context register; into the macros 22.3 ps (release runs ``tfp_partition`` and ``_shift``, ``slack``; ``make partition-clock``)
   * - partition hold at FF
     - clean, every mode
     - +1.7 ps
     - +1.7 ps, ``scan_in[16]`` to a scan input, in every mode (the same runs)
   * - top setup at SS
     - positive, every mode
     - ``func`` +90.0 ps, ``shift`` +294.6 ps, ``capture`` +1.518 ns
     - ``func`` +51.4 ps (``u_partition_0/result_valid`` to the reorder buffer), ``shift`` +281.9 ps, ``capture`` +1.497 ns (release run ``tfp_cluster``, ``slack``)
   * - top hold at FF
     - clean, every mode
     - ``func`` +5.1 ps, ``capture`` +7.2 ps, ``shift`` +5.1 ps
     - ``func`` +5.0 ps (a scan path in the stream hash), ``capture`` +9.6 ps, ``shift`` +5.0 ps (the same run)
   * - flat setup at SS, ``func``
     - positive
     - +11.4 ps, inside a partition
     - +23.4 ps, inside a partition (``checks``, ``flat-timing``)
   * - flat hold at FF
     - clean, every mode
     - ``func`` +3.4 ps, ``capture`` +5.7 ps, ``shift`` +5.4 ps
     - ``func`` +5.0 ps (inside the top; +5.1 inside a partition), ``capture`` +7.3 ps, ``shift`` +7.1 ps (``checks``, ``flat-timing``)
   * - core clock insertion
     - at most 595 ps
     - 487.3 ps at SS, 324.3 ps at FF
     - 480.4 ps at SS, 315.9 ps at FF (``checks``, ``flat-timing``)
   * - core clock skew
     - within 100 ps; at most 80 ps at SS for release 1.1
     - 94.4 ps at SS, 64.6 ps at FF
     - 62.9 ps at SS, 43.9 ps at FF (``checks``, ``flat-timing``)
   * - partitions' clock pins
     - about 6 ps apart, routed (not budgeted)
     - 265.6 to 282.8 ps at SS (17.2 ps), 14.4 ps at FF
     - 270.2 to 276.4 ps at SS (6.2 ps), 5.4 ps at FF (``6_clock_structure.rpt``; section 6)
   * - partition's macro lead at SS
     - about 30 ps (late means)
     - 46.7 ps
     - 29.0 ps (``6_clock.rpt``, ``FLW-0979``; section 5)
   * - least macro input hold at FF
     - above the flow's 10 ps margin, no hold cell
     - 15.6 ps, 0 cells
     - 10.2 ps, 0 inputs under 10 ps, 0 cells (``make partition-clock``, ``6_hold.rpt``)
   * - core port registers' clock skew
     - at most 55.6 ps
     - 17.4 ps at SS
     - 18.4 ps at SS, 16.0 ps at TT, 15.8 ps at FF; mean arrival 427.8 / 330.8 / 279.1 ps (release run ``tfp_cluster``, ``clocks``)
   * - hold buffers
     - under 8% of cell area; partition under 6.5% for release 1.1
     - partition 5.71%, top 3.09%, both levels 5.36%
     - partition 5.71%, top 3.75%, both levels 5.45% (``checks``: ``hold_buffers_partition``, ``_top``, ``_cluster``; release 1.0's figures are the same items)
   * - SLVT cells
     - at most 32%
     - top 25.75%, both levels 13.08%
     - partition 11.19%, top 25.46%, both levels 13.06% (``checks``)
   * - scan chains
     - at most 600 flops, within 5%
     - 170 chains of 204 to 212 flops, 3.92% apart
     - 170 chains of 204 to 212 flops, 3.92% apart; 112,370 bits shifted, 0 wrong (``checks``)
   * - stagger gaps
     - at least 0.5 ns, every corner
     - 516.1 ps at SS, 571.7 ps at FF at least
     - 525.6 ps at SS, 567.4 ps at FF at least (``checks``, ``stagger-routed``)
   * - shift bands' least spare
     - at least 50 ps
     - 68.4 ps (group 0 at SS)
     - 71.1 ps (group 1 at SS; ``scripts/shift_edges.tcl``, section 6)
   * - top routing
     - 0 markers; signoff ``routing``, ``lvs``, ``drc``
     - 0 markers, 637,236 um
     - 0 markers after the route and after the repair stage, 633,176 um; ``routing``, ``lvs``, ``drc`` pass (release run ``tfp_cluster``)
   * - power
     - (reported)
     - ``func`` 324.49 mW, ``shift`` 146.08 mW; partition 39.875 / 17.233 mW
     - ``func`` 324.64 mW, ``shift`` 146.12 mW; partition 39.873 / 17.232 mW (release runs)
   * - static IR, ``func``
     - partition 0.4%, top 2.0%, 3% over both at 1.25 times
     - partition 0.345% / 0.347%, top 1.217% / 1.210%, both 1.952% / 1.946%
     - partition 0.345% / 0.347%, top 1.217% / 1.210%, both 1.952% / 1.946% (release runs; ``checks``, ``ir_table``)
   * - static IR, ``shift``
     - the same limits
     - partition 0.116% / 0.117%, top 0.526% / 0.524%, both 0.642% / 0.641%
     - partition 0.116% / 0.117%, top 0.526% / 0.524%, both 0.642% / 0.641% (release runs; ``checks``, ``ir_table``)
   * - synthesized cells
     - about 22,600 and 25,000
     - partition 22,621, top 24,907
     - the same (release runs, ``size``)
   * - placed cells over both levels
     - about 224,000
     - 223,793 (8 x 24,335 + 29,113)
     - 224,100 (8 x 24,335 + 29,420; each level's ``6_cells.rpt`` without fill, tap, decap and macros)
   * - top cell area
     - (recorded)
     - 4,118.8 um2
     - 4,141.7 um2 (release run ``tfp_cluster``, ``placement``)
   * - floorplans, pins, layers
     - as required
     - partition 154.332 x 102.870 um, top 673.328 x 336.664 um
     - the same (release runs, ``placement``)
   * - ``make checks``
     - passes
     - passes (1,828 s)
     - passes (2,050 s)

5. The partition's clock (covers Y1 to Y3)
------------------------------------------

The tree stage's tap choice (``4_1_cts.log``) and the last stage's macro lead and setup lines (``6_eco_swaps.log``)
of the release build; the same lines as P6's:

.. code-block:: text

   [INFO FLW-0941] 8 macros on clkbuf_macro_root from clk (depth 0), 36.6 ps ahead at the slow corner and 13.5 ps at the fast one, 46.7 ps expected at the slow corner when routed, for 45.0 ps
   [INFO FLW-0979] macro lead: 4 branch buffers to RVT; lead of the late means 46.7 to 29.0 ps at the slow corner and 20.1 to 14.5 ps at the fast one; least macro input hold 15.6 to 10.2 ps at the fast corner, 0 inputs under 10.0 ps
   [INFO FLW-0970] setup ECO: 0 cells to SLVT; setup 11.7 to 11.7 ps at the slow corner, hold 0.6 to 0.6 ps at the fast one

The routed partition's clock report and hold cells by class (``6_clock.rpt``, ``6_hold.rpt``):

.. code-block:: text

   slow registers  3903 pins  insertion min  186.1 mean  203.2 max  219.5 ps  skew  33.5 ps
   slow macros       14 pins  insertion min  165.2 mean  174.2 max  189.3 ps  skew  24.1 ps
   slow all        3917 pins  insertion min  165.2 mean  203.1 max  219.5 ps  skew  54.3 ps
   slow macros ahead of the registers' mean by 29.0 ps
   fast registers  3903 pins  insertion min   93.3 mean  102.0 max  109.1 ps  skew  15.8 ps
   fast macros       14 pins  insertion min   84.4 mean   87.5 max   94.3 ps  skew  10.0 ps
   fast all        3917 pins  insertion min   84.4 mean  102.0 max  109.1 ps  skew  24.8 ps
   fast macros ahead of the registers' mean by 14.5 ps
   hold buffers: 2048 cells, 209.0 um2, 5.71% of 3659.2 um2 standard-cell area
   hold buffers by the input their chain ends on: scan_input 1922, logic 126
   macro inputs: 1266, 0 with hold buffers, 0 buffers, 0.00 a macro input, at most 0 in a row

``make partition-clock`` on the release build's partition (one corner a session, 36 s; excerpt):

.. code-block:: text

   slow macros 14 pins  early min  139.7 mean  148.4 max  161.4  late min  165.2 mean  174.2 max  189.3
   slow lead: registers' earliest against the macros' latest -33.2 ps, late means 29.0 ps, early means 20.8 ps
   slow hold: 0 macro inputs under 10 ps of slack, of 1266 (1266 constrained)
   slow setup into the macros: slack   22.3 at u_identification.u_macro/ce_in
   slow setup from the macros: slack   94.3 at stage10_elapsed[15]$_DFF_P_/D
   fast macros 14 pins  early min   84.4 mean   87.5 max   94.3  late min   97.8 mean  101.5 max  109.4
   fast lead: registers' earliest against the macros' latest -16.0 ps, late means 18.5 ps, early means 14.5 ps
   fast hold g_state_word[0].g_half[0].u_state.u_macro slack   10.2 at ...u_macro/wdata_in[50] launch clock   98.6 capture clock   99.8 lead   -1.2
   fast hold g_state_word[1].g_half[1].u_state.u_macro slack   14.5 at ...u_macro/wdata_in[48] launch clock  101.7 capture clock   98.0 lead    3.7
   fast hold g_state_word[2].g_half[0].u_state.u_macro slack   13.9 at ...u_macro/wdata_in[0]  launch clock  101.0 capture clock  109.3 lead   -8.3
   fast hold: 0 macro inputs under 10 ps of slack, of 1266 (1266 constrained)

Against release 1.0's partition (``skew_margin_1.rst``, section 1): the SS lead between late means is 29.0 ps
(46.7), the partition's spread at SS 54.3 ps (74.1), the least macro input hold at FF 10.2 ps (15.6) with no input
under the flow's 10 ps margin and no hold cell on a macro input, hold cells 5.71% of the cell area (5.71%), setup
into the macros 22.3 ps (12.4). The plan's "hold lead at least 9 ps at every macro" is not met as written: the
per-macro leads on each macro's worst hold path are -8.3 to 3.7 ps at FF (release 1.0: -1.6 to 9.0 ps, 9.0 at one
macro only). What the rule protects, macro input hold above the repair margin with no hold cell, is kept (design
review, Y1).

6. The top's clock (covers Y4) and the probes beside the build
--------------------------------------------------------------

The partitions' clock pins on the final top (``6_clock_structure.rpt``, late at SS and early at FF, ps), with the
column and spine buffers' loads:

.. code-block:: text

   u_partition_0/clk    276.1   163.1        u_partition_1/clk    276.4   163.4
   u_partition_2/clk    270.4   158.2        u_partition_3/clk    270.2   158.0
   u_partition_4/clk    271.5   159.1        u_partition_5/clk    271.1   158.8
   u_partition_6/clk    271.6   159.2        u_partition_7/clk    271.9   159.5
   clkbuf_column_0 drives 2: u_partition_1 (tfp_partition) 56.3 um away, u_partition_0 (tfp_partition) 54.9 um away
   clkbuf_spine_0 drives 1: clkbuf_quarter_0 (BUFx12f_ASAP7_75t_SL)
   clkbuf_spine_1 drives 2: clkbuf_apb_test (BUFx12f_ASAP7_75t_SL), clkbuf_quarter_1 (BUFx12f_ASAP7_75t_SL)
   clkbuf_spine_2 drives 0:
   clkbuf_spine_3 drives 1: clkbuf_quarter_3 (BUFx12f_ASAP7_75t_SL)
   group 0 quarter registers (1478)  slow 450.3 / 464.1 / 480.4  fast 253.1 / 262.0 / 273.9

The pins lie within 6.2 ps at SS (270.2 to 276.4) and 5.4 ps at FF (158.0 to 163.4); release 1.0's were 17.2 and
14.4 ps. Column 0 is still the latest, by its last branch segment (``skew_margin_1.rst``, section 4); the skew budget
does not rely on the match.

The probes beside the build, in the third checkout (``build/`` linked to the release build's folder), once
``cluster-final`` had passed; each wrote its report outside the build's folder:

- The shift group edges, ``scripts/shift_edges.tcl`` on ``6_final.odb`` with ``6_final.spef``, one corner a session
  (33 to 37 s each):

  .. code-block:: text

     EDGE slow group 0 top registers 1480 mean 477.0 partition pins 281.6 to 325.0 ps
     EDGE slow group 1 top registers  832 mean 1678.9 partition pins 1384.0 to 1631.4 ps
     EDGE slow group 3 top registers 1430 mean 1700.4 partition pins 1401.7 to 1656.1 ps
     EDGE typ group 0 top registers 1480 mean 372.8 partition pins 225.3 to 259.3 ps
     EDGE typ group 1 top registers  832 mean 1254.9 partition pins 1038.6 to 1214.3 ps
     EDGE typ group 3 top registers 1430 mean 1273.1 partition pins 1051.8 to 1233.0 ps
     EDGE fast group 0 top registers 1480 mean 316.4 partition pins 195.0 to 224.2 ps
     EDGE fast group 1 top registers  832 mean 1028.3 partition pins 853.8 to 993.7 ps
     EDGE fast group 3 top registers 1430 mean 1043.7 partition pins 864.0 to 1008.4 ps
     PORTS slow group 1 inputs setup 1213.7 hold 1189.9 outputs setup 281.9 hold 1955.6 ps
     PORTS slow group 3 inputs setup 1137.9 hold 1135.7 outputs setup 366.1 hold 1918.2 ps

  Against the tester's bands (drive and strobe 2.15 to 2.55 ns for group 0, 2.90 to 3.75 for group 1, 2.90 to 3.80
  for group 3), 2.0 ns after each mean leaves 166.4, 128.3 and 143.7 ps at the bands' early ends (FF) and 73.0, 71.1
  and 99.6 ps at their late ends (SS): the least spare is 71.1 ps, group 1 at SS (release 1.0: 68.4 ps, group 0),
  over the 50 ps required. The bands are release 1.0's; the means moved by at most 16 ps.
- The hold cells by class, ``scripts/hold_classes.tcl`` with ``HOLD_ODB`` the final database and ``HOLD_BEFORE_ODB``
  the global route's (7 s):

  .. code-block:: text

     HOLD all 1677 cells, 171.1 um2: si 1062 input_port 278 from_partition 0 to_partition 0 output_port 0 top 337
     HOLD new 7 cells, 0.7 um2: si 3 input_port 4 from_partition 0 to_partition 0 output_port 0 top 0
     SI 3712 scan paths between top flops, 2196 of them between flops on different clock leaves

  The flow's own report (``6_hold.rpt``) counts 1,725 cells, 176.0 um2, 3.85% of the top's cell area: it counts
  every ``HB`` cell, while the class script leaves the clock controller's delay line out. Release 1.0: 1,377 by
  class (si 904, input_port 113, top 360).
- The chain table, ``scripts/scan_chain_table.tcl`` with ``SCAN_TABLE_OUT`` a scratch file, from ``5_1_grt.odb`` and
  the partition's ``6_final.odb`` (4 s): 170 chains, 34,954 flops on chains; the table equals the committed
  ``doc/scan_chains.rst`` but for its first line, which names the databases' paths.

7. The hand-off views
---------------------

``views`` (1,039 s) wrote the 16 views of each level, and ``scripts/check_views.sh`` passed on both in the stage:

.. code-block:: text

   PASS build/views/partition: 16 views of tfp_partition
   PASS build/views/cluster: 16 views of tfp_cluster

Against the views that the same stage wrote from P6 and C7 in the development build: 28 of the 32 files are the same
byte for byte, and the two SPEF files are the same but for their ``*DATE`` line and the two GDS files the same record
for record with the dates blanked (``scripts/gds_same.py``: 4,376,477 records for the partition, 13,162,561 for the
top).

The layout pictures in ``doc/images`` (``partition_routed.png``, ``cluster_routed.png``) are the ``routed.png`` that
each level's last stage writes into its reports folder, copied from this build; the top's equals C7's byte for
byte.

8. Where the build was cut
--------------------------

Nowhere: the build ran to its end in one session, from 00:54 to 06:09:52 (5 hours 16 minutes, ``make signoff``
exit 0), so no stage was resumed with ``SIGNOFF_FROM``. Only the partition's two release runs, which run beside the
stages, were run twice (section 1). ``make ir-doc`` then wrote ``doc/ir_table.rst`` and the IR maps from the
release runs (``CHECKS_SIGNOFF`` the release build's sign-off folder); against release 1.0 only the top's power in
the table changes (324.5 to 324.6 mW).

9. Still open
-------------

- The plan's rule "hold lead at least 9 ps at every macro" is not met as written (section 5, design review Y1);
  the hold it stands for is.
- The repair stage after the route took 8 ``func`` hold cells (14.5 ps lost from the global route's margin to the
  route; release 1.0 took 7). X1's weakness, a hold cell on an input port's path that ``func`` setup does not pay
  for, did not arise, and stays listed.
- The chains are stitched by location before the tree and not ordered by clock leaf after it, so most of the top's
  hold cells sit on scan paths (design review, X3).
- ``signoff/pending`` holds the early run's two rows on the ``shift`` bands, as in release 1.0.
