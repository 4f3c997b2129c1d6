C6: the top's fourth closure round
==================================

C6 is C5 rebuilt from the tree stage on C5's placement, with the partition of P5 and S1, which was not rebuilt. It
changes the hold margins and nothing else that shapes the layout: C5 (``closure_c5.rst``) passed every sign-off group
of both top configurations, but its own hold cells were 8.23% of the top's cell area against the specification's
under 8% at each level. A second change, to the repair stage's route, came from running that stage once on a copy of
C5's routed top. The stages ran from the project's own shell on this machine's 15 cores; beside the detailed route ran
two- and three-thread router probes of the partition (each under 10 GB) and CI at the lowest priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Commit of the stage's scripts
   * - ``cluster-cts`` (a first start stopped on a script error, see 3)
     - 741 s
     - f268e7f
   * - ``cluster-grt`` with the repairs of each mode and the judgement (third start, see 3)
     - 916 s
     - 343f3c3
   * - ``cluster-route``
     - 2,862 s (detailed route 2,813 s, 0 markers)
     - 343f3c3 (the stage's scripts are unchanged since 853a70f)
   * - ``cluster-eco``, first run (its route left 2 nets open, see 5)
     - 1,308 s
     - 7949c27
   * - ``cluster-final`` on it
     - 558 s
     - 7949c27
   * - ``cluster-eco``, second run, from the same routed database (beside the third repair run of section 2)
     - 1,844 s
     - 84a1bba
   * - ``cluster-final``
     - 571 s
     - 84a1bba

1. C5 kept as the fallback
--------------------------

Before the rebuild, C5's whole build folder of the top (databases from synthesis to the final one, parasitics,
reports and logs), its sign-off run folders, its checks and its flat timing were copied to a cache folder outside
``build/`` (16 GB). The committed flow at c1ee2a7 builds C5.

2. The repair stage's route, run once on a repair (W3)
------------------------------------------------------

The repair stage (``make cluster-eco``) ran in a separate checkout at c1ee2a7 with its own build folder, on a copy of
C5's routed database, with ``CLUSTER_ECO_HOLD_MARGIN_PS=15``. The repairs:

.. code-block:: text

   [INFO FLW-0980] hold ECO in func: 1 cells new or resized, 0 wires removed; before it, hold 14.8 ps at FF and setup 34.9 ps at SS
   [INFO FLW-0980] hold ECO in capture: 2 cells new or resized, 2 wires removed; before it, hold 13.5 ps at FF and setup 1521.2 ps at SS
   [INFO FLW-0987] hold ECO in shift: nothing to repair (hold 23.3 ps at FF, setup 267.9 ps at SS); the database is left as it was
   [INFO FLW-0983] hold ECO route: 0 nets freed at pins without access, 6 nets without wires

The route did not converge. Its first pass (12 minutes) found 305 markers, its later passes held 292 (261 ``Metal
Spacing`` on M2, 30 on M1, 1 on M3), and it stopped on a pin without access point; the stage's retry freed that pin's
net and the next attempt stopped on another one, away from the three new cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 292.
   Viol/Layer          M1     M2     M3
   Metal Spacing       30    261      1
   [ERROR DRT-1231] Pin u_reorder/g_entry\[8\].u_frame/q\[10\]$_DFF_P_/SI does not have access point
   [INFO FLW-0983] hold ECO route: 1 nets freed at pins without access, 7 nets without wires
   [ERROR DRT-1231] Pin u_stream_hash/g_entry\[2\].u_key_low/q\[13\]$_SDFF_PN0_/SE does not have access point

The third attempt was stopped (after 66 minutes in all) to free the memory for C6's detailed route. The markers grew
with the first pass's progress over the whole die (85 at 10%), not around the new cells, so the cause had to lie in
the routed database as the router read it back. The same router, run with nothing changed on the routed partition's
database (``5_route.odb``, fill removed, two passes), found 40 markers, where the partition's own route had ended
with none and the wire length stayed the same (179,766 um):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40.
   Viol/Layer          M1     M2
   Metal Spacing        2     38

Every one of the 40 is a net of the clock tree against ``VDD`` or ``VSS`` on M2, 38 of them nets that carry the tree
builder's non-default rule (``CTS_NDR_*``, double spacing; 31 nets in the partition, 184 in the top) and 2 signal
nets next to them:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:u_contexts.g_context\[2\].gated_clk net:VSS
   	bbox = (71.3380, 15.6690) - (71.3750, 15.6960) on Layer M2

The picture ``doc/images/w3_marker_window.png`` shows that window: the tree buffer
``clkbuf_0_u_contexts.g_context[2].gated_clk`` on its row, the net's wires (highlighted) and the M2 rails. With the
rule taken off every net first (``setNonDefaultRule NULL``), the same run's first pass ended with 0 markers in
546 s. Read back from disk, the router holds the tree's routed wires to the rule's double spacing against the rails,
which the first route did not; the rule only guides new wires of the tree, which the repair stage never routes, and
sign-off's deck checks the kit's own spacing. The repair stage's route now takes the rule off every net before it
routes (``flow/cluster/eco_route.tcl``, commit 7949c27).

The repair stage then ran again on a fresh copy of C5's routed database, at commit bbc939c, with
``CLUSTER_ECO_HOLD_MARGIN_PS=20`` to make it add more cells. It added 15 cells (3 in ``func``, 12 in ``capture``), took the rule off 184 nets and routed the 30 nets without
wires to 0 markers in four passes, 16 minutes 41 seconds of detailed route, peak 19.2 GB:

.. code-block:: text

   [INFO FLW-0980] hold ECO in func: 3 cells new or resized, 0 wires removed; before it, hold 14.8 ps at FF and setup 34.9 ps at SS
   [INFO FLW-0980] hold ECO in capture: 12 cells new or resized, 12 wires removed; before it, hold 15.4 ps at FF and setup 1521.2 ps at SS
   [INFO FLW-0987] hold ECO in shift: nothing to repair (hold 23.3 ps at FF, setup 267.9 ps at SS); the database is left as it was
   [INFO FLW-0996] hold ECO route: non-default rule taken off 184 nets of the clock tree
   [INFO FLW-0983] hold ECO route: 0 nets freed at pins without access, 30 nets without wires
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Its checks after the route, with the routes' extracted parasitics (``5_7_eco_check``), passed: hold at FF 23.1 ps in
``func`` (14.8 before), 20.0 ps in ``capture``, 23.3 ps in ``shift``; setup at SS 35.0 ps in ``func``. But 12 of the
30 nets stayed without wires (``net14920`` to ``net14928``, ``u_apb_target/net14929``, ``u_apb_target/net14930``,
``net14931``, counted on its database afterwards): the incremental global route of the stage had given them no
guides, the detailed router routes only nets with guides and counts no marker for the others, and the timing
checks read no parasitics for them. The same happened on C6, where sign-off found it (section 5). On C6's database,
the incremental global route called again for its two open nets rerouted nothing (``GRT-0009 rerouting 0 nets``),
while the stock ``global_route`` on the routed database routed just those two (``Routed nets: 2``, 86 um, 7 s) and
left every other net's guides as they were. The stage now gives the nets without wires the stock global route,
and fails on a net left without guides after it or without wires after the detailed route (commit 84a1bba).

A third run, at commit 84a1bba on a fresh copy of C5's routed database with the same 20 ps, added the same 15 cells
and routed all 30 nets: 36 markers after the first pass, 0 after the fourth, no net left without wires. Its check
then failed, as it should, on setup in ``func``:

.. code-block:: text

   [INFO FLW-0983] hold ECO route: 0 nets freed at pins without access, 30 nets without wires
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.
   func     slow  setup    -57.2 ps
   [ERROR FLW-0982] 1 negative slacks in func after the hold repair, see build/cluster/reports/5_eco_check_func.rpt

The failing path runs from ``desc_valid`` through a hold cell that the ``capture`` session added, ``hold15078``
(HB4xp67, 173.7 ps at SS once its net is routed), and ``input192`` to the enable of ``u_ingress/u_frame/u_gate``.
The repair puts a hold cell on an input port's path between the port and its input buffer, tens of microns from
the buffer (on C6 two such cells stand 43 um from theirs), and ``capture``, where it is added, sees no setup cost
in ``func``. Unrouted in
the second run, that net had no parasitics, which is why the second run's checks passed. So the repair stage's route
is now shown to end clean with every net routed, and the stage fails rather than hands on a repair that costs
setup; a repair of this size on input paths is not yet one that it can finish. That weakness stays listed in the
README; C6 needed 7 cells, whose checks pass (section 5).

3. Hold margins by mode (W1)
----------------------------

Settings (``flow/cluster/config.mk``): ``HOLD_SLACK_MARGIN`` is 0, so the tree stage and the global-route stage's
own session (``flow/common/route.tcl``, shared with the partition and unchanged) repair hold only to the SDC's own
hold uncertainty of 10 ps, since the global route repairs every mode again with its parasitics. Each mode is then
repaired at the global route to its own margin and judged against its own limit, C5's measured loss from the global
to the detailed route plus 5 ps: ``func`` lost 9.2 ps, ``capture`` 13.2 ps and ``shift`` 0.8 ps, so the limits
(``GRT_HOLD_LIMIT_PS_<mode>``) are 15, 18 and 6 ps and the margins (``GRT_HOLD_MARGIN_PS_<mode>``) 16, 19 and 7 ps, a
picosecond above, since a repair can end a little short once the new cells' nets are routed again. The scan paths
(Q to SI of a top flop, into a partition's ``scan_in``) are ``shift``'s own, so their margin and limit are
``shift``'s in every mode that times them. The global-route judgement also holds the top's hold cells to 6% of its
cell area (``GRT_HOLD_SHARE_LIMIT``); run on C5's global-route database it failed as it should:

.. code-block:: text

   func     hold FF     24.1 ps on the scan paths (limit 6),     24.0 ps on the rest (limit 15)
   func     hold cells 3888 cells, 395.9 um2: si 3558 input_port 202 from_partition 2 to_partition 0 output_port 0 top 126, 8.23% of 4809.2 um2 of cells (limit 6%)
   [ERROR FLW-0973] global-route check in func: hold cells 8.23% of the cell area, over 6%, see build/cluster/reports/5_1_grt_check_func.rpt

Hold cells are counted by path class from the netlist (``flow/cluster/hold_classes.tcl``, also
``scripts/hold_classes.tcl`` for any database): a cell is ``si`` if the chain of buffers it stands in ends on a scan
input, ``input_port`` if it starts at an input port, then ``from_partition``, ``to_partition``, ``output_port``, and
``top`` for the rest. On C5's databases: 3,721 after the tree (3,529 ``si``), 3,888 at the global route and at the end
(3,558 ``si``, 202 ``input_port``, 126 ``top``, 2 ``from_partition``).

The tree stage of C6, repairing to the SDC's uncertainty only:

.. code-block:: text

   [INFO RSZ-0046] Found 256 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 238 hold buffers.
   [INFO FLW-0990] tree stage: hold cells added: 238 cells, 24.3 um2: si 71 input_port 66 from_partition 0 to_partition 0 output_port 0 top 101

(C5: 4,131 endpoints, 3,713 cells.) The tree's first start stopped on a script error (the class list, set in a hook
that the flow sources inside a procedure, was not global); it was fixed and the stage run again from the placed
database.

The global route took three starts, each from the tree's database, each stopped by the judgement before the
detailed route:

- First start (commit f268e7f): ``func``'s scan paths ended at 0.1 ps, against 7.0 ps in ``shift``. The ``func``
  session had set the scan paths aside and then repaired them only to the SDC's uncertainty. ``capture`` found no
  scan path at all: its constraints disable the SI checks and the partitions' ``scan_in`` checks, so the
  judgement now reads them as untimed there (and fails on an empty answer in ``shift`` or ``func``).
- Second start (commit 656fade): ``func`` repaired its scan paths to ``shift``'s margin and needed 776 cells for it,
  where ``shift`` had found none below 7 ps. The cause: in ``shift`` the scan enable holds every clock gate's SE at 1,
  and OpenSTA then passes no clock through the gate, so the registers behind the top's clock gates are unclocked in
  the flow's ``shift`` session and their scan paths untimed (signoff times them). For the worst of them,
  ``u_stream_hash/g_entry[0].u_key_low/q[16]/SI``, ``func`` reported +5.9 ps and ``shift`` "No paths found".
  ``func`` times the same wires with the gates clocking, so those scan paths are repaired there, to ``shift``'s
  margin. That start still failed: ``func`` ended at 14.6 ps on its other paths (limit 15), since the scan hold
  cells take the scan load off each flop's output and speed its functional paths, and ``capture`` at 14.6 ps (limit
  18), on one path, ``u_ingress/u_frame/q[62]`` to ``u_stream_hash/u_hashed/q[71]``, which ``func``'s session had
  made faster.
- Third start (commit 343f3c3): in ``func`` and ``capture`` every path is first repaired to ``shift``'s margin, then
  the scan paths are set aside by a hold false path, which lives only in that session, and the rest is repaired to
  the mode's own margin; ``capture`` and ``func`` run twice; ``func``'s setup repair keeps the hold cells
  (``-skip_buffer_removal``). It passed.

The third start, session by session (``FLW-0992`` gives the cells before each session, ``FLW-0993`` those added):

.. code-block:: text

   5_1_grt (own session, to the SDC's uncertainty):  [INFO RSZ-0034] Found 502 slew violations.  [INFO RSZ-0038] Inserted 432 buffers in 441 nets.
                                                      [INFO RSZ-0046] Found 28 endpoints with hold violations.  [INFO RSZ-0032] Inserted 28 hold buffers.
   [INFO FLW-0992] global-route repair in shift: hold cells before it: 274 cells, 28.0 um2: si 95 input_port 66 from_partition 0 to_partition 0 output_port 0 top 113
   [INFO FLW-0971] global-route repair in shift: 10 cells added; hold at FF -17.9 -> 7.0 ps, setup at SS 122.6 -> 122.6 ps
   [INFO FLW-0993] global-route repair in shift: hold cells added: 10 cells, 1.0 um2: si 10 input_port 0 from_partition 0 to_partition 0 output_port 0 top 0
   [INFO FLW-0971] global-route repair in capture: 284 cells added; hold at FF -11.2 -> 19.1 ps, setup at SS 1514.1 -> 1381.6 ps
   [INFO FLW-0993] global-route repair in capture: hold cells added: 284 cells, 29.0 um2: si 0 input_port 38 from_partition 0 to_partition 0 output_port 0 top 246
   [INFO FLW-0971] global-route repair in func: 778 cells added; hold at FF -0.2 -> 5.9 ps, setup at SS -103.3 -> 22.5 ps
   [INFO FLW-0993] global-route repair in func: hold cells added: 778 cells, 79.4 um2: si 776 input_port 1 from_partition 0 to_partition 0 output_port 0 top 1
   [INFO FLW-0971] global-route repair in capture: 3 cells added; hold at FF 18.4 -> 19.4 ps, setup at SS 1508.8 -> 1508.8 ps
   [INFO FLW-0993] global-route repair in capture: hold cells added: 3 cells, 0.3 um2: si 0 input_port 3 from_partition 0 to_partition 0 output_port 0 top 0
   [INFO FLW-0971] global-route repair in func: 21 cells added; hold at FF 5.9 -> 7.0 ps, setup at SS 22.5 -> 22.5 ps
   [INFO FLW-0993] global-route repair in func: hold cells added: 21 cells, 2.1 um2: si 21 input_port 0 from_partition 0 to_partition 0 output_port 0 top 0

The 274 cells before the ``shift`` session are the tree's 238, the eight HB4 stages of the shift gates' delay (the
final-database check counts them with the hold cells, in ``top``) and the 28 of the stage's own session. In the
first ``capture`` session the repair to 7 ps inserted 86 cells and the one to 19 ps 198. The ``func`` session found
setup at -103.3 ps at SS after ``capture``'s hold cells, and its setup repair met it by three Vt swaps. By stage and
class:

.. list-table::
   :header-rows: 1

   * - Stage or session
     - Hold cells added
     - ``si``
     - ``input_port``
     - ``top``
   * - tree stage (to the SDC's uncertainty)
     - 238
     - 71
     - 66
     - 101
   * - global route, own session (same)
     - 28
     - 24
     - 0
     - 4
   * - ``shift`` (7 ps)
     - 10
     - 10
     - 0
     - 0
   * - ``capture`` (7 ps, then 19 ps)
     - 284
     - 0
     - 38
     - 246
   * - ``func`` (7 ps, then 16 ps)
     - 778
     - 776
     - 1
     - 1
   * - ``capture`` again
     - 3
     - 0
     - 3
     - 0
   * - ``func`` again
     - 21
     - 21
     - 0
     - 0
   * - total at the global route, with the shift gates' eight stages
     - 1,370 (139.8 um2)
     - 902
     - 108
     - 360

(The classes of cells already placed can move by one or two between sessions, as a new cell joins a chain.) The
judgement that passed, one mode a session:

.. code-block:: text

   func     setup SS     22.5 ps  setup FF    276.3 ps  hold FF      7.0 ps  hold SS     23.5 ps
   func     hold FF      7.0 ps on the scan paths (limit 6),     19.4 ps on the rest (limit 15)
   func     worst slew at 88.7% of its limit, worst capacitance at 70.9% of its limit
   func     hold cells 1370 cells, 139.8 um2: si 902 input_port 108 from_partition 0 to_partition 0 output_port 0 top 360, 3.08% of 4545.8 um2 of cells (limit 6%)
   capture  setup SS   1508.8 ps  setup FF   1679.1 ps  hold FF     19.4 ps  hold SS     33.6 ps
   capture  hold FF  untimed ps on the scan paths (limit 6),     19.4 ps on the rest (limit 18)
   shift    setup SS    122.6 ps  setup FF    487.6 ps  hold FF      7.0 ps  hold SS     28.6 ps
   shift    hold FF      7.0 ps on the scan paths (limit 6),     13.1 ps on the rest (limit 6)

The top's hold cells at the global route are 3.08% of its cell area (C5 8.11% there), under the 5% aimed at.

Chain order by clock leaf. Of the 3,712 scan paths between two top flops, 2,204 join flops on different clock
leaves (nets on the flops' clock pins; the same on C5 and C6, since the chains were not stitched again). The flow
stitches the top chains by location at global placement, before the tree exists, and C6 does not order them again
after the tree: it was to change nothing but the hold margins, and a new order would change every chain's wiring
after placement, with the chain table, the 5% balance and the stagger groups to be checked again. What it could
save is bounded by the scan-path hold cells that remain, 902 of the 1,370 at the global route, most of
them on the gated registers' paths that ``func`` repairs.


4. Flat skew and the columns' pin arrivals (W2)
-----------------------------------------------

The tree is C5's (the same placement, the same tree scripts; the tree stage's log gives the same heads and delay
cells as C5's, group 0: 51 heads, 57 delay cells, registers 497.1 / 517.7 / 529.8 ps at SS). Flat timing on the tree's
database (``make flat-timing-stage FLAT_STAGE=cts FLAT_MODES=func``), judged against the new stop of 95 ps:

.. code-block:: text

   PASS skew_slow: 81.0 ps, from 455.4 ps at u_partition_5/u_parameters.u_macro/clk, limit 100 ps
   PASS skew_stop_slow: 81.0 ps, from u_partition_5/u_parameters.u_macro/clk to u_partition_1/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, stop above 95 ps
   PASS skew_fast: 44.7 ps, from 306.3 ps at u_partition_5/u_parameters.u_macro/clk, limit 100 ps
   PASS skew_stop_fast: 44.7 ps, from u_partition_5/u_parameters.u_macro/clk to u_partition_1/stage11_excess_refill[12]$_DFF_P_/CLK, stop above 95 ps

At the tree stage the placement parasitics put the flat skew 15 ps under its routed value on C5 (81.0 against
96.4 ps), so the stop at 95 ps there does not bound the routed figure; it catches a tree that is already wrong. That
stage's ``parasitics`` item fails, as on C5 (no estimate for the 20 nets that input ports drive), and its hold at FF
(-0.4 ps inside the top) is from before the global route's repairs.

The partitions' clock pins on the final databases (``6_clock_structure.rpt``, late arrival at SS and early at FF, ps):

.. list-table::
   :header-rows: 1

   * - Column
     - Pins
     - C5 SS
     - C6 SS
     - C5 FF
     - C6 FF
   * - 0
     - ``u_partition_0``, ``_1``
     - 271.5, 274.6
     - 282.3, 282.8
     - 160.8, 163.6
     - 168.9, 169.4
   * - 1
     - ``u_partition_2``, ``_3``
     - 264.4, 273.1
     - 269.4, 270.3
     - 154.1, 162.5
     - 159.8, 160.5
   * - 2
     - ``u_partition_4``, ``_5``
     - 277.6, 285.0
     - 265.6, 272.6
     - 164.8, 172.0
     - 155.0, 161.8
   * - 3
     - ``u_partition_6``, ``_7``
     - 277.4, 277.4
     - 277.6, 277.4
     - 166.1, 166.2
     - 166.1, 165.9

The pins spread over 17.2 ps at SS on C6 (265.6 to 282.8) against 20.6 ps on C5 (264.4 to 285.0); the columns moved
by up to 12 ps each way with the same tree, since the hold cells and the route changed the loads around the column
points. Flat timing on the final databases:

.. code-block:: text

   PASS insertion_slow: 487.3 ps at u_partition_1/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_slow: 94.4 ps, from 392.9 ps at u_partition_4/u_parameters.u_macro/clk, limit 100 ps
   PASS insertion_fast: 324.3 ps at u_reorder/entry_result[156]$_DFFE_PP_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_fast: 64.6 ps, from 259.7 ps at u_partition_4/u_parameters.u_macro/clk, limit 100 ps

The skew at SS is 94.4 ps (C5 96.4 ps), again from a partition's parameter SRAM clock pin (column 2, now the
earliest) to a partition register (column 0, now the latest); 5.6 ps are left to the limit. Both ends lie inside
partitions, so the margin stays set by the partition's own spread from its macros to its registers (74 ps) and by the
columns' pin spread, as W2 says; balancing the partition's macro clocks is work after release 1.0.

5. The detailed route and the repair stage on C6
------------------------------------------------

The detailed route ended with 0 markers after 2,813 s, 637,239 um of wire (C5: 4,704 s, 646,182 um). Hold at FF on
the routed top before the repair stage (the flow's timing with the routes' extracted parasitics): ``func`` -1.6 ps,
``capture`` 3.7 ps, ``shift`` 5.4 ps, against 7.0, 19.4 and 7.0 ps at the global route. So ``func`` lost 8.6 ps,
``capture`` 15.7 ps and ``shift`` 1.6 ps; ``capture`` lost more than C5's 13.2 ps, and ``func``'s worst path after
the route is not one that C5's loss figures covered. The repair stage (``CLUSTER_ECO_HOLD_MARGIN_PS`` = 5) took
them, below. The stage's logs give only one slack a mode, and each mode's "before" is taken after the modes repaired
ahead of it; its second extraction overwrites the routed parasitics. The paths were named afterwards by
``make cluster-pre-repair-hold`` (``scripts/pre_repair_hold.tcl``, 158 s), which extracts the routed database that
the stage keeps (``5_route_routed.odb``) and reports each mode on it alone:

.. code-block:: text

   func     hold FF     -1.6 ps   setup SS     88.9 ps
   capture  hold FF     -6.7 ps   setup SS   1518.2 ps
   shift    hold FF      3.5 ps   setup SS    294.6 ps

The worst hold path is the same input port's in ``func`` and ``capture``: ``time_base[36]`` through ``input424`` to
``u_ingress/time_now_base[26]`` (-1.6 and -6.7 ps), with ``time_base[15]`` and ``time_base[20]`` next in ``capture``
(-1.7 and -1.5 ps); in ``shift`` it is ``u_reorder/entry_result[294]`` to ``entry_result[444]`` (3.5 ps). So
``capture``'s 3.7 ps and ``shift``'s 5.4 ps below are after ``func``'s five cells, which mended the ``time_base``
paths in every mode; on the routed database alone ``capture`` had lost 26.1 ps and ``shift`` 3.5 ps from the global
route, and the loss is on input-port paths, where the global route's parasitics and the extracted routes differ most
at the ports:

.. code-block:: text

   [INFO FLW-0980] hold ECO in func: 5 cells new or resized, 0 wires removed; before it, hold -1.6 ps at FF and setup 88.9 ps at SS
   [INFO FLW-0980] hold ECO in capture: 2 cells new or resized, 2 wires removed; before it, hold 3.7 ps at FF and setup 1518.2 ps at SS
   [INFO FLW-0987] hold ECO in shift: nothing to repair (hold 5.4 ps at FF, setup 294.6 ps at SS); the database is left as it was
   [INFO FLW-0996] hold ECO route: non-default rule taken off 184 nets of the clock tree
   [INFO FLW-0983] hold ECO route: 0 nets freed at pins without access, 14 nets without wires
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 0.

Its route took 15 minutes and its checks passed, and the last stage followed. The first whole run of ``tfp_cluster``
on that database (started with ``--record``, stopped once it had shown the cause, in ``drc``) failed three groups on
the same two nets, which the stage had left without wires:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 220 s
           fail SS: 2 of 29997 loaded nets have no or partial parasitics (unrouted or open?): net12361, net12362
   FAIL  lvs          6 of 7 items passed, 615 s
           fail opens: 2 of 30038 nets open: net12362 (hold12515/Y on M1 at 42.887 176.274 um does not reach input422/A), net12361 (hold12514/Y on M1 at 43.373 173.574 um does not reach input398/A)
   FAIL  routing      5 of 6 items passed, 1363 s

Every other group that had finished passed (``slack`` 69 of 69, ``electrical``, ``sdc``, ``ir``, ``gatesim``,
``mutants`` among them). The two nets join two of the new hold cells to their input buffers, 43 um apart; they had no
guides after the stage's incremental global route (section 2). With the stock global route in the stage (commit
84a1bba), ``make cluster-eco`` ran again from the same routed database: the same 7 cells, all 14 nets routed
(``GRT-0014 Routed nets: 14``), 47 markers after the first pass and 0 after the second, no net without wires on the
final database. Its checks on the extracted routes, before the last stage:

.. code-block:: text

   func     slow  setup     88.9 ps
   func     fast  hold       5.1 ps
   capture  fast  hold       5.0 ps
   shift    slow  setup    294.6 ps
   shift    fast  hold       5.4 ps

The shift bands against C6's group edges (``scripts/shift_edges.tcl`` on the final database, one corner a session):

.. code-block:: text

   EDGE fast group 0 top registers 1480 mean 315.8 partition pins 202.5 to 232.5 ps
   EDGE fast group 1 top registers  832 mean 1025.6 partition pins 860.0 to 1001.0 ps
   EDGE fast group 3 top registers 1430 mean 1056.9 partition pins 872.7 to 1017.7 ps
   EDGE slow group 0 top registers 1480 mean 481.6 partition pins 290.1 to 334.4 ps
   EDGE slow group 1 top registers  832 mean 1677.1 partition pins 1391.2 to 1640.0 ps
   EDGE slow group 3 top registers 1430 mean 1716.3 partition pins 1410.0 to 1665.0 ps
   PORTS slow group 1 inputs setup 1207.8 hold 1200.9 outputs setup 294.6 hold 1950.7 ps
   PORTS slow group 3 inputs setup 1164.9 hold 1123.7 outputs setup 336.1 hold 1953.1 ps

The least spare in a band is 68.4 ps, group 0 at SS (band end 2,550 ps against 2,000 + 481.6 ps; C5: 69.5 ps, group 1
at SS); the ports' least slack in ``shift`` is +294.6 ps (setup, group 1's outputs at SS).

The stagger gaps on the routed top (``make stagger-routed``) are at least 516.1 ps at SS (group 3 to group 0) and
571.7 ps at FF (group 0 to 1), against 500 ps (C5: 506.3 and 574.1 ps); the shift gates' gating hold is at least
122.0 ps at SS and 29.3 ps at FF.

6. Flat timing, C5 and C6
-------------------------

``make flat-timing`` on the final databases, both levels' netlists and parasitics read flat, worst slack by class
(ps):

.. list-table::
   :header-rows: 1

   * - Class
     - C5 ``func`` setup SS
     - C6 ``func`` setup SS
     - C5 ``func`` hold FF
     - C6 ``func`` hold FF
   * - top to partition (dispatch)
     - +57.3
     - +88.9
     - +80.7
     - +79.8
   * - partition to top (results into the reorder buffer)
     - +89.6
     - +74.3
     - +50.0
     - +39.6
   * - inside the top
     - +34.0
     - +99.3
     - +22.9
     - +5.1
   * - inside a partition
     - +11.0
     - +11.4
     - +3.0
     - +3.4

.. code-block:: text

   PASS setup_func_slow: WNS 11.4 ps, TNS 0.0 ps
   PASS hold_func_fast: WNS 3.4 ps, TNS 0.0 ps
   PASS hold_shift_fast: WNS 5.4 ps, TNS 0.0 ps
   PASS hold_capture_fast: WNS 5.7 ps, TNS 0.0 ps
   CLASS shift_fast inside_top         setup   3765.7 ps  hold      5.4 ps
   CLASS capture_fast inside_top         setup   3090.9 ps  hold     16.9 ps

Every mode and corner passes. The hold inside the top at FF came down from 22.9 to 5.1 ps in ``func`` and is 5.4 ps
in ``shift`` (C5: 7.3 ps, inside a partition), the price of repairing to each mode's own loss instead of 24 ps; the
least hold flat stays inside a partition in ``func`` (+3.4 ps), which the partition sets.

7. Whole sign-off runs and the project's checks
-----------------------------------------------

``signoff run signoff/tfp_cluster.toml --record -j 8`` on C6's final database (commit 84a1bba's flow), beside the
project's checks at lower priority for its first 35 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  slack        69 of 69 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tfp_cluster: 30 passed; not applicable: frozen, antenna, faults, record

It took 48 minutes (01:19 to 02:07; ``drc`` 2,864 s). Its figures (``build/signoff/tfp_cluster/report.json``):

.. code-block:: text

   setup/func/SS 0.089982 ns (at least 0), u_partition_1/result_valid to u_reorder/entry_result[350]$_DFFE_PP_/D
   hold/func/FF 0.005114 ns (at least 0), u_stream_hash/g_entry[14].u_key_low/q[0]$_SDFF_PN0_/QN to u_stream_hash/g_entry[13].u_target/q[11]$_SDFF_PN0_/SI
   setup/shift/SS 1.1649 ns (at least 0), scan_in[131] to u_partition_6/scan_in[17]
   output_setup/shift/SS 0.29462 ns (at least 0), u_partition_3/scan_out[7] to scan_out[64]
   hold/shift/FF 0.005114 ns (at least 0), u_stream_hash/g_entry[14].u_key_low/q[0]$_SDFF_PN0_/QN to u_stream_hash/g_entry[13].u_target/q[11]$_SDFF_PN0_/SI
   setup/capture/SS 1.5178 ns (at least 0), rst_n to u_stream_hash/g_entry[0].u_key_low/q[0]$_SDFF_PN0_/D
   hold/capture/FF 0.007235 ns (at least 0), time_base[27] to u_ingress/time_now_base[17]$_DFF_P_/D
   port_skew/func/SS/core_clk 0.017414 ns (at most 0.05555), u_ingress/u_frame/q[32]$_DFF_P_/CLK at 0.4143, mean 0.4318; 0 of 221 port registers over
   drop/VDD 1.2167 % (at most 2), 8.52 mV at u_partition_6 (586.158, 273.831)
   drop/VSS 1.2101 % (at most 2), 8.47 mV at u_partition_5 (419.838, 63.217)
   power 324.49 mW, cell area 4,118.8 um2 (C5 4,381.5), wire 637,236 um

Setup in ``func`` at SS went from +34.9 to +90.0 ps. Hold at FF is now +5.1 ps in ``func`` and ``shift``, on one
scan path that both modes time, and +7.2 ps in ``capture`` (C5: +22.1, +23.1, +18.0 ps): the margins are what the
round set out to spend. The drop in ``func`` equals C5's to the digits shown, as the macros' power (319.0 of
324.5 mW) sets it.

The project's checks on C6's final databases: ``scan-sim-cluster`` (170 chains, 112,370 bits, none wrong),
``checks-cluster``, ``flat-timing`` (every mode and corner) and ``stagger-routed`` pass on the final database of the
second repair run; ``four-state``, ``scan-sim-partition`` and ``checks-partition``, which read the RTL and the
unchanged partition, passed in the same session.

.. code-block:: text

   PASS hold_buffers_top: 1377 hold buffers, 140.5 of 4546.6 um2 of cells, 3.09%, limit under 8%, 48 delay line stages not counted
   PASS hold_buffers_cluster: 17761 hold buffers, 1812.7 of 33820.5 um2 of cells, 5.36%, limit under 8%, 48 delay line stages not counted
   PASS slvt_top: 7498 of 29113 cells SLVT, 25.75%, limit 32%
   PASS slvt_cluster: 29274 of 223793 cells SLVT, 13.08%, limit 32%

The whole run of ``tfp_cluster_shift`` (``--record``, 8 jobs) was started at 01:43, once ``tfp_cluster`` had only
``drc`` left, as in C5, where that overlap ran within the machine's memory; it overlapped that ``drc`` for 24 minutes
and CI at the lowest priority for 13:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3031 s
   SIGNOFF PASS tfp_cluster_shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 3,040 s. Its timing figures equal the other run's (the three modes are the same in both configurations); its
own are the shift workload's power, 146.08 mW (C5 146.2), and drop:

.. code-block:: text

   drop/VDD 0.52586 % (at most 2), 3.68 mV at u_partition_6 (586.158, 273.831)
   drop/VSS 0.52386 % (at most 2), 3.67 mV at u_partition_5 (419.838, 63.217)

``make ir-doc`` on C6's two whole runs and P5's (S1) then gives ``ir_table: PASS``, with the same drops as C5 to the
digits of ``doc/ir_table.rst`` and the shift power at 146.1 mW.

So ``make checks`` passes on C6 in all its parts, and both whole runs of the top give SIGNOFF PASS.

