C3: the top's clock distribution built by script, and its detailed route
=========================================================================

The partition was rebuilt from a clean build folder with its views (P5). Its full sign-off runs with ``--record``
give the same figures as P4 and end in ``SIGNOFF PASS tfp_partition: 28 passed`` and, once the stale pending row of
its record was removed, ``SIGNOFF PASS tfp_partition_shift: 28 passed``. The top was taken from synthesis
through the clock tree and global route with the clock distribution of revision 2, then routed.

C2's detailed route
-------------------

Before another full route, the router's first pass was run again on C2's global-route database
(``scripts/route_probe.tcl``, six threads, beside the partition's run). It ended with the same count as C2's, and
its own summary gives the rules and layers.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15240.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    208      0    160      0     12      0      1      0
   EOL                  0   1106      0    206      0    131      0      9      0      1      0      0
   Metal Spacing       30    437      0    756      0    263      0     37      0     13      0      0
   Recheck             10   1475      0    996      0    354      0     85      0      8      0      0
   Short                0   1662     66    389      7    209     10     29      2     31      0      2
   eolKeepOut           0   5208      0    721      0    570      0     33      0      3      0      0

Nine in ten markers lie on M2 to M4, among the standard cells, and 195 on M5 and above, where the partitions' pins
and the M7 straps are. The partition's own first pass gave 8,744 markers on a sixth of the top's row area and
reached none after five passes (P5: 8,744, 1,518, 1,032, 50, 0). C2's count was therefore the router's ordinary
first pass over the top's 100,000 um2 of rows, and no fault. The first pass took 63 minutes, and C2's run had been
stopped early in its second. The probe was stopped in its second pass, so the sort by place
(``scripts/route_markers.tcl``) has not run on this report.

One real fault was found on the way. ``write_abstract_lef -bloat_occupied_layers`` covers each occupied layer of the
partition with one rectangle, and on the routed partition that includes M5, where its 329 signal pins lie, so every
pin stood inside an obstruction. ``scripts/lef_pin_access.py`` now cuts a window at each signal pin, the pin grown by
the M5 side spacing (0.024 um) across it and the end-to-end spacing (0.04 um) along it.

Clock distribution
------------------

The trunk, root buffers, branches and column points are built by ``flow/cluster/cts.tcl``, and the tree builder was
given only the quarter trees and the APB tree (``-clk_nets``). After the tree the structure reads, at SS late and FF
early with placement parasitics:

.. code-block:: text

   clkbuf_trunk_2/Y                                       82.0       44.2
   u_clock_control/u_core_root_mux/u_mux/Y               122.4       66.0
   u_clock_control/g_group\[0\].u_group_mux/u_mux/Y      166.9       88.8
   clkbuf_root_0/Y                                       188.2       99.5
   clkbuf_column_0/Y                                     304.8      175.6
   u_partition_0/clk                                     328.8      198.0

The first tree left the quarter of group 0 at 405.9 to 544.9 ps at SS, because the tree builder balances neither the
gated nets against the ungated registers nor one gate against another: the quarter's own registers came at about
406 ps and the ingress frame register and hashed key (140 and 149 flops behind one gate each) at 538 ps. The script
now brings each set behind one head into the window around the partitions' mean pin arrival plus 153 ps (the middle
of the partition's 116 to 190 ps at SS): five delay cells in group 0, one in group 1, and the two late gates on taps
of their own at column point 0.

.. code-block:: text

   [INFO FLW-0957] group 0: u_stream_hash/u_hashed/u_gate/u_gate from 538.1 ps onto the column point, now 437.7 ps
   [INFO FLW-0957] group 0: u_ingress/u_frame/u_gate/u_gate from 537.7 ps onto the column point, now 441.9 ps
   [INFO FLW-0944] group 0 quarter: 51 heads, 5 delay cells, registers 468.4 / 488.7 / 502.4 ps at the slow corner
   [INFO FLW-0944] group 1 quarter: 4 heads, 1 delay cells, registers 467.6 / 479.2 / 494.0 ps at the slow corner
   [INFO FLW-0944] group 3 quarter: 33 heads, 0 delay cells, registers 463.2 / 481.1 / 506.9 ps at the slow corner

At the first global route the branches of groups 0 and 1 ran on M4 and those of groups 2 and 3 on M6, which put
column points 0 and 1 at 319 and 314 ps against 301 ps, and the flat skew estimate at 103 ps. Clock nets are now kept
to M5 and above at global route (``flow/cluster/grt.tcl``), and every horizontal branch runs on M6.

.. list-table::
   :header-rows: 1

   * - Figure, SS late / FF early (ps)
     - C2
     - C3, tree
     - C3, global route
   * - Group roots (multiplexer outputs)
     - 225 to 362
     - 166.3 to 166.9
     - 169.1 to 169.8
   * - Column points
     - 377 to 511
     - 301.1 to 305.2
     - 293.8 to 307.4
   * - Partition pins
     - 400.6 to 535.4
     - 324.8 to 331.5 / 195.4 to 199.3
     - 313.8 to 334.8 / 182.7 to 201.0
   * - Quarter registers
     - 568.8 to 643.4
     - 462.8 to 506.4 / 261.6 to 293.9
     - 463.6 to 523.1 / 255.8 to 303.5
   * - Flat insertion, with the partition's 116 to 190 ps (67 to 99 ps at FF)
     - 725
     - 522
     - 525
   * - Flat skew
     - 172 / 102
     - 81 / 37
     - 95 / 54
   * - Setup / hold slack
     - +0.8 / +10.0
     - +24.0 / +10.0
     - +0.1 / +8.6
   * - Hold buffers of the top
     - 4.01%
     - 3.61%
     - 3.77%

These flat figures add the partition's own insertion to its pin arrival and use placement or global-route
parasitics. The flat timing script on the routed netlists and SPEFs of both levels gives the figures that count.

Shift stagger
-------------

On the tree's database the stagger script first failed at SS with gaps of 392 and 326 ps, although the groups' own
trees were matched. The timer traced each group root's source latency also through its shift gate's enable latch
and the new fixed delay behind it, 230 ps more than the clock path. The group clocks of the shift SDC are now
``-combinational``. The 15-stage line then measured 531 ps early at FF and 1,286 ps late at SS (35.4 and 85.7 ps a
stage; the plan had taken 42 ps a stage at FF), and the FF gaps were 453 and 473 ps. Sixteen stages would have
left 464 ps from group 3 to group 0 at SS, since the ratio of 2.42 between the bounds leaves no count for the spreads.
With 15 SLVT stages and ten more in a trial database the gaps were 522 ps at SS and 589 ps at FF, and nine more
balance the two.

.. code-block:: text

   stagger at slow                                     stagger at fast
   delay line 1: 24 stages, 1059.9 ps early, 1261.1 ps late     640.1 ps early, 749.2 ps late
   0 -> 1    933.8                                     0 -> 1    562.0
   1 -> 2    640.5                                     1 -> 2   1195.3
   2 -> 3    930.4                                     2 -> 3    565.1
   3 -> 0    606.6                                     3 -> 0   1179.5
   STAGGER PASS                                        STAGGER PASS

The group shares are 26.6, 24.7, 22.3 and 26.4%. These figures use placement parasitics on the tree's database.

Detailed route
--------------

``make cluster-route`` ran on 12 threads from the global route with clock nets on M5 and above, beside the CI run on a
clean clone, and took 2 h 20 min. The router converged in eight passes with no marker left, and its antenna check
found no violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15842.
   [INFO DRT-0199]   Number of violations = 4009.
   [INFO DRT-0199]   Number of violations = 3418.
   [INFO DRT-0199]   Number of violations = 199.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0960] detailed route: 0 markers

The final stage gave two of the top's port nets their port's name (``FLW-0971``), wrote the GDS with the partitions
merged, and reported, with the extracted routes at each corner:

.. code-block:: text

   setup slow: worst 16.8 ps, total 0.0 ps
   hold fast: worst -7.4 ps, total -8.6 ps
   hold buffers: 1643 cells, 167.7 um2, 3.77% of 4451.3 um2 standard-cell area
   slow flat: insertion 384.3 to 471.6 ps, skew 87.2 ps
   fast flat: insertion 223.7 to 267.2 ps, skew 43.5 ps

The routes are faster than the global router's estimate: the partition pins came at 268.3 to 281.6 ps at SS, about
45 ps earlier than at global route. The two hold misses are input ports of the time base (``time_base[36]`` to
``u_ingress/time_now_base[26]``, -7.4 ps, and ``time_base[14]``, -1.2 ps), whose registers are clocked about 43 ps
after the mean register that the ports are timed against, and which met hold by a few ps at global route.

A scripted last stage (``make cluster-eco``, ``flow/cluster/eco.tcl``) repairs slew and hold on the routed database
with the routes' own parasitics from a session of their own, places only the new cells, and routes again. Its first
run, with hold repair alone, found 29 endpoints under its 5 ps margin and inserted 26 hold buffers, and was stopped
in its detailed route, which passed over the whole top about as slowly as the full route's first pass, to leave the
machine to the sign-off runs. The second, with ``repair_design`` ahead of the hold repair, resized 18 cells, inserted
38 buffers in 44 nets and 26 hold buffers, and left 60 nets to route again; the kernel killed its detailed route
(exit 137) in its first pass, beside the two sign-off runs. No repaired database exists yet, and every figure below
is of the routed top before the repair.

.. code-block:: text

   [INFO RSZ-0039] Resized 18 instances.
   [INFO RSZ-0038] Inserted 38 buffers in 44 nets.
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0980] hold ECO: 64 cells added, 60 nets to route again; hold -13.9 ps at the fast corner before

Flat timing
-----------

``make flat-timing`` reads both levels' final netlists, the top's SPEF and the partition's SPEF under each instance's
path, one mode and corner a session, on the routed top before the hold repair.

.. code-block:: text

   PASS setup_func_slow: WNS 1.0 ps, TNS 0.0 ps
   PASS hold_func_slow: WNS 13.9 ps, TNS 0.0 ps
   PASS insertion_slow: 485.7 ps at u_partition_6/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_slow: 89.2 ps, from 396.5 ps at u_partition_3/u_parameters.u_macro/clk, limit 100 ps
   PASS setup_func_fast: WNS 267.6 ps, TNS 0.0 ps
   PASS hold_func_fast: WNS 3.4 ps, TNS 0.0 ps
   PASS insertion_fast: 316.0 ps at u_partition_6/stage11_excess_refill[12]$_DFF_P_/CLK, limit 595 ps
   PASS skew_fast: 55.5 ps, from 260.5 ps at u_dispatch/allocation_valid$_SDFF_PN0_/CLK, limit 100 ps

The stagger script on the routed top with its SPEF (``make cluster-stagger CLUSTER_STAGGER_ODB=.../6_final.odb
CLUSTER_STAGGER_SPEF=.../6_final.spef``) passes at both corners:

.. code-block:: text

   stagger at slow                                     stagger at fast
   delay line 1: 24 stages, 1117.4 ps early, 1322.9 ps late     666.8 ps early, 778.1 ps late
   0 -> 1    960.9                                     0 -> 1    574.0
   1 -> 2    575.8                                     1 -> 2   1160.9
   2 -> 3    962.0                                     2 -> 3    577.7
   3 -> 0    533.5                                     3 -> 0   1125.6
   STAGGER PASS                                        STAGGER PASS

Scan simulation and final checks
--------------------------------

``make scan-sim-cluster`` on the top's final netlist with the partition's final netlist, in Icarus with the kit's cell
models and 20 ps on flop outputs, passes every item with no port net mended by hand:

.. code-block:: text

   PASS netlist_drivers: every net that a cell reads has one driver
   PASS chain_length: 170 chains of 204 to 212 flops by shifting, limit 600
   PASS shift_pattern: 112370 bits out of scan_out after the marker, 0 differ from scan_in
   PASS load: 34954 flops hold the loaded pattern, 0 do not
   PASS capture: 19449 flops clocked, capture changes 6722 bits, 0 flops differ from the netlist's D, 2337 unknown
   PASS unload: 32617 captured bits unloaded, 0 differ from the prediction
   PASS group_phases: last shift edge of groups 0 to 3 at 0.000, 1.440, 2.000, 3.440 ns after scan_clk rose, expected 0.000, 1.440, 2.000, 3.440

signoff's own shift test on the same netlist, without cell delays, fails for the top's chains of group 0
(``scan_out[152]`` to ``[157]``); that miss is open. ``make checks-cluster`` passes all 13 items on the routed top,
among them ``pins_inside_die`` and ``routing_layers``, which failed on C2's global-route database.

.. code-block:: text

   PASS hold_buffers_cluster: 17979 hold buffers, 1834.9 of 33725.3 um2 of cells, 5.44%, limit under 8%, 48 delay line stages not counted
   PASS slvt_cluster: 29261 of 223399 cells SLVT, 13.10%, limit 32%
   PASS chains: 170 chains of 204 to 212 flops, 3.92% apart, limits 600 and 5%
   PASS pins_inside_die: 0 pin shapes reach outside the die
   PASS routing_layers: 29605 signal nets routed, 0 of them above M7 , supply on M1, M2, M3, M5, M6, M7, M8, M9
