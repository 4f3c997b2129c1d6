S1: ``make signoff`` from an empty build/
=========================================

``make signoff`` was started at commit 77752a5 with build/ empty (a link to an empty folder outside the
checkout), on this machine's 15 cores. Each stage's wall time is from build/signoff_times.log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Commit of the stage's scripts
   * - ``partition-final`` (synthesis to GDS)
     - 2,927 s
     - 77752a5
   * - ``partition-views`` (one corner a session)
     - 137 s
     - 77752a5
   * - ``cluster-place`` (first start, discarded: see below)
     - 1,033 s
     - 77752a5
   * - ``cluster-place``
     - 887 s
     - 0595786
   * - ``cluster-cts``
     - 262 s
     - 0595786
   * - ``cluster-grt``
     - 580 s
     - 0595786
   * - ``cluster-route``
     - 4,189 s
     - 0595786
   * - ``cluster-eco`` (stopped: see below)
     - about 7,200 s to its checks
     - 0595786
   * - ``cluster-final`` on the route without the repair stage
     - 681 s
     - 4862b2a (supplies tied in the last stage)

The partition repeats P5
------------------------

The partition's full runs on this build, with ``--record`` and three jobs each, beside the top's placement:

.. code-block:: text

   SIGNOFF PASS tfp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfp_partition_shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

They took 2,390 s and 2,151 s. Every recorded figure equals P5's, so runs/signoff.csv is unchanged: setup
+12.4 ps at SS, hold +1.7 ps at FF, 3,596.5 um2 of cells, 179,766 um of wire, 39.9 mW in ``func`` and 17.2 mW
on the shift workload, and IR drop 0.345% (VDD) and 0.347% (VSS) in ``func``, 0.116% and 0.117% in ``shift``,
each at ``g_state_word[2].g_half[1].u_state.u_macro``.

The first start chose the placed partition's views
--------------------------------------------------

The top's clock structure stopped converging in its first start:

.. code-block:: text

   [INFO FLW-0956] partition pins at 2671.3 ps at the slow corner, quarter registers aimed at 2824.3 ps, 2804.3 to 2864.3 ps
   [INFO FLW-0943] clkdly_quarter_0_0: 2162.4 ps short of 2824.3 ps, 39.8 ps a delay cell

C4's first build had the partition pins at 311.8 to 328.8 ps. The top's whole flow had read
``build/cluster/views``, the early views that ``cluster-views`` writes from the placed partition, whose ``clk``
pin carries 1,345 fF of unbuilt tree (9.8 fF in the routed partition's view). The make fragment picks the routed
partition's views when they exist, but ``make signoff`` evaluated that choice once, at its start with build/ empty,
and exported it to every stage. Each stage now runs without the exported choice and makes its own, and
``cluster-synth`` stops when the routed partition's views exist while others are given (seen to fail with a
folder of other views). The top was started again from ``cluster-place`` (``make signoff
SIGNOFF_FROM=cluster-place``) on the routed partition's views.

At the tree and global route
----------------------------

.. code-block:: text

   [INFO FLW-0956] partition pins at 329.1 ps at the slow corner, quarter registers aimed at 482.1 ps, 462.1 to 522.1 ps
   setup slow: worst 1.0 ps, total 0.0 ps
   hold fast: worst 10.0 ps, total 0.0 ps
   Total         14810637       1108345            7.48%             0 /  0 /  0

Global route has no overflow, and its slack equals that of C4's first build (setup +1.0 ps, hold +10.0 ps), so
this is C4 again from the same inputs.

Detailed route
--------------

The detailed route (12 threads) ended clean after seven iterations in 70 minutes, against 2 h 20 min for C3:

.. code-block:: text

   markers after each iteration: 12232 3848 3747 300 99 3 0
   Total wire length = 636796 um.
   Total number of vias = 367773.
   [INFO ANT-0002] Found 0 net violations.

The repair stage on C4
----------------------

The three repair sessions ran in three minutes:

.. code-block:: text

   [INFO RSZ-0038] Inserted 29 buffers in 36 nets.
   [INFO FLW-0980] hold ECO in func: 40 cells new or resized, 40 wires removed; before it, hold -5.2 ps at FF and setup 7.2 ps at SS
   [INFO FLW-0980] hold ECO in capture: 35 cells new or resized, 35 wires removed; before it, hold -5.6 ps at FF and setup 1524.4 ps at SS
   [INFO FLW-0980] hold ECO in shift: 1 cells new or resized, 1 wires removed; before it, hold 0.8 ps at FF and setup 1032.9 ps at SS

Its route then took 151 nets without wires. In its third iteration the router stopped on a pin that no repair had
touched:

.. code-block:: text

   [INFO FLW-0983] hold ECO route: 151 nets without wires
   markers after each iteration: 643 337
   [ERROR DRT-1231] Pin u_stream_hash/g_entry\[14\].u_key_high/q\[21\]$_SDFF_PN0_/D does not have access point
   [WARNING FLW-0984] hold ECO route: u_stream_hash/g_entry\[14\].u_key_high/q\[21\]$_SDFF_PN0_/D has no access point, its net u_stream_hash/g_entry\[14\].u_key_high/_032_ is routed again

The stage's script freed that net and ran the route again in the same session. The failed route had left the
database without the wires of the nets it held, so the second route started from 12,160 markers and routed the
whole top again. It came down to 337 markers in six iterations and stayed there to the 64th:

.. code-block:: text

   markers after each iteration: 12160 3853 3614 612 371 341 337 337 ... 337
     307 Metal Spacing, 18 Lef58EolKeepOut, 6 Short, 4 Lef58SpacingEndOfLine, 2 Lef58CutSpacingTable
     289 on M2, 38 on M1, 8 on M3, 2 on V3; 237 of them against VDD or VSS

The incremental route of the first try also stood at 337 after its second iteration, which points at the
repaired placement or at shapes that neither route could change, not at the second route's start. The nets with the
most markers lie around the slew buffers of the ``func`` session (``u_reorder/net7336`` with 10 markers is driven by
the new ``wire12221``, a ``BUFx4f``; ``net9755`` by ``load_slew12240``; ``u_stream_hash/net8837`` and ``net8696`` by
``load_slew12217`` and ``load_slew12215``, a ``BUFx12f`` and a ``BUFx24``), and include nets of unchanged cells
beside them (``u_stream_hash/_01178_``). So the markers most likely come from where the repair placed its large
buffers among locked neighbours, but that is not yet shown. The stage's route now runs one session an attempt: a route that stops on a pin without access point
names it and ends, and the next attempt starts again from the repaired database with that pin's net freed, so the
other wires stay. A route that ends with markers now fails the stage. That version has not yet run.

The repair stage's database was set aside, and the last stage was run on the detailed route without the repair
stage, so that the other sign-off checks of C4 could run in this session. On that database the repair stage's
findings stand unmended: hold -5.2 ps at FF in ``func``, -5.6 ps in ``capture``, and 37 slew violations.

The last stage on the route
---------------------------

The last stage's own supply check first stopped on 624,444 supply pins on no net: the hold buffers of the tree's
repair, the fill and the decaps are added after the last global connection. With ``global_connect`` in the last
stage it stopped on 60, the pins of the 30 delay-line stages that the tree stage swaps to SLVT: ``global_connect``
leaves ``dont_touch`` cells alone. The tree stage now ties them when it swaps them, and the last stage ties any
``dont_touch`` cell left, so C4's database, built before that change, gets them there. Then:

.. code-block:: text

   [INFO FLW-0972] supply pins: every one on its net
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   setup slow: worst 7.2 ps, total 0.0 ps
   hold fast: worst -5.4 ps, total -5.8 ps
   slow flat: insertion 381.1 to 472.1 ps, skew 90.9 ps
   fast flat: insertion 221.7 to 268.1 ps, skew 46.5 ps
   hold buffers: 1641 cells, 167.5 um2, 3.77% of 4438.2 um2 standard-cell area
   flavour SL       7486 cells,  26.1%

The flat lines add each partition's own register insertion (from its clock report) to its pin's arrival. The hold
miss is the one that the repair stage's ``func`` session found (-5.2 ps with the route's parasitics before fill).

The top's sign-off on C4
------------------------

Each group ran as ``signoff run signoff/tfp_cluster.toml --only GROUP`` with its own ``--out``, three streams side
by side, on the final database of the route without the repair stage. The verdicts below leave out the items that
only asked for a row of the pending list to go; those rows were removed.

.. list-table::
   :header-rows: 1

   * - Group (jobs)
     - Wall time
     - Result
   * - timing (4): corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - 522 s
     - ``clocks`` 25 of 25 (U5 closed); ``slack`` 67 of 69: ``capture`` hold -2.9 ps at FF and -0.1 ps at TT
       from ``desc_data[29]`` to ``u_ingress/u_frame/q[29]``; ``electrical`` 13 of 19: slew up to 0.3269 ns at 14
       pins at FF and 0.3252 ns at ``output507/A`` at SS (limit 0.32); ``sdc``: the shift port budgets (pending,
       a locked limit that misstates the requirement); the rest pass
   * - layout (2): placement, macros, grid, routing, antenna
     - 1,704 s
     - all pass (antenna: the kit has no rules); ``grid`` with every supply pin on its net
   * - logic (3): lock, design, size, equiv, rtl, structure, crossings, frozen
     - 102 s
     - all pass; 22,095 cells (buffers and ties aside), 24,907 synthesized
   * - power (2): power, ir, ``tfp_cluster``
     - 964 s
     - 324.2 mW at TT; drop 1.2167% VDD at ``u_partition_6``, 1.2101% VSS at ``u_partition_5`` (limit 2%)
   * - power (2): power, ir, ``tfp_cluster_shift``
     - 949 s
     - 145.9 mW; drop 0.5259% VDD, 0.5239% VSS
   * - gatesim (3)
     - 239 s
     - 20 of 20 items, the shift run on the final netlist included (U6 closed)
   * - drc (14), alone on the machine
     - 1,866 s
     - passes on the 463 windows that the deck draws of the die's 2,312; 428,679 markers of 19 rules that stock
       blocks break too are not judged
   * - levels, goals (4)
     - 10 s
     - ``levels`` passes (the partition's whole runs pass on this GDS and RTL); ``goals`` needs a whole run

The first power runs read wrong inputs and were run again. In ``func`` each partition counted with 17.23 mW, its
shift run's power, since the configuration named no report for the partition; it now names the functional run's.
The shift configuration stopped at once:

.. code-block:: text

   power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero

The memories lie inside the partitions, whose own shift run gives them their shift power, so the top's shift
configuration lists none.

Per-item lines:

.. code-block:: text

   fail hold/capture/FF: -0.002932 ns (at least 0), desc_data[29] to u_ingress/u_frame/q[29]$_DFF_P_/D; 1 of 5594 endpoints miss
   fail slew/func/FF: 14 pins over; worst u_stream_hash/g_entry[7].u_key_high/_112_/A 0.3269 ns (at most 0.32)
   drop/VDD: 1.2167 % (at most 2), 8.52 mV at u_partition_6 (586.158, 273.831)
   drop/VSS: 1.2101 % (at most 2), 8.47 mV at u_partition_5 (419.838, 63.217)

The project's own checks on the final databases
-----------------------------------------------

.. code-block:: text

   four-state:          PASS power_on, core_reset, apb_reset, both_resets
   scan-sim-partition:  PASS 19 chains of 205 to 206 flops, 12217 bits shifted, 0 differ; capture and unload 0 differ
   checks-partition:    every item passes (utilization 54.8%, hold buffers 5.71%, SLVT 11.19%)
   checks-cluster:      PASS hold_buffers_top 3.66%, slvt_top 26.07%, hold_buffers_cluster 5.44%, slvt_cluster 13.10%,
                        170 chains of 204 to 212 flops, channels 11.988 um, 702 ports on their edges
   stagger-routed:      STAGGER PASS at SS (gaps 982.8, 554.4, 975.7, 525.6 ps) and FF (583.5, 1140.7, 589.9, 1121.6 ps);
                        gating hold 121.0 to 127.4 ps at SS, 29.0 to 33.7 ps at FF, all four shift gates
   scan-sim-cluster:    PASS 170 chains, 112370 bits shifted with 0 wrong, 34954 flops loaded, capture 0 differ,
                        unload 32617 bits with 0 wrong, reset_static, group phases 0.000, 1.440, 2.000, 3.440 ns
   flat-timing:         FAIL setup_func_slow: WNS -8.1 ps, TNS -23.6 ps; every other item passes:
                        insertion 486.2 ps SS, 316.9 ps FF; skew 93.7 ps SS, 60.0 ps FF;
                        hold func +3.2 ps FF, capture +7.3 ps FF, shift +0.5 ps FF; scan_clk slew 39.5 ps at TT

The flat setup miss runs from ``u_partition_0``'s ``result_data[0]`` register, clocked at 458.7 ps inside the
partition, to ``u_reorder/entry_result[205]``, clocked at 355.3 ps. The top's timing with the partition's model finds no setup
miss (worst +7.2 ps), so for this register the model's clock-to-output at ``result_data`` lies at least 8 ps under
the flat figure. The repair stage times the top with the model, so it would not see this miss either; it needs a
setup margin at the partitions' result pins or a later clock at the reorder buffer's registers. Not yet done.

The top's DRC ran alone, with 14 jobs, after the other groups: its 463 windows were cut from the GDS in about four
minutes and checked at about 15 a minute. No time-out was met, so ``patience`` stays unset. C3's runs had not
finished their DRC in a session because they ran beside other checks on few jobs.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1864 s
           fail pending/*: nothing fails under the pending row tfp_cluster*:drc: remove the row
           note: the deck ran on 463 of the die's 2312 windows; --seed draws others
           note: 428679 markers lie in 19 rules that stock blocks break too, and are not judged

The only failed item asked for the pending row to go; it is gone. A whole run of ``tfp_cluster`` with ``--record``
was started after it, with 14 jobs.

Hand-off views
--------------

``make views`` on both final databases (the top's being the route without the repair stage) took 1,536 s beside the
top's whole run, and ``scripts/check_views.sh`` passed both:

.. code-block:: text

   PASS build/views/partition: 16 views of tfp_partition
   PASS build/views/cluster: 16 views of tfp_cluster

The kit has one set of extraction rules, so each level has one SPEF. The capture SDC's session of the top's views
warns that ``u_clock_control/g_shift[2].u_gate/B`` and ``[3]`` are not valid endpoints (STA-1551) for the hold
multicycle of capture.sdc line 26, where the sign-off timer applies it; what the written view SDC keeps of that
line was not examined.

The whole run of the top
------------------------

``signoff run signoff/tfp_cluster.toml --record -j 14`` was started at the end of the session, on the same database.
When the session ended it had passed lock, size, design, structure, bench, equiv, placement, coverage, crossings,
parasitics, corners, gatesim, rtl, power, grid, macros, constrained, clocks, exceptions, mutants, lvs, ir and routing,
left electrical, slack and sdc open on their pending rows, and was still in drc, so it gave no verdict and wrote no
record.
