C5: the top's third closure round
=================================

C5 is the top rebuilt from placement on the partition of P5 and S1, which was not rebuilt. It takes four changes,
each from a cause that C4 (run S1, ``signoff_full_1.rst``) showed: the shift port bands under the specification's
corrected shift budget, repairs before the detailed route instead of after it, a repair stage on the routed top
with small cells only, and the top's register clocks aimed at the partitions' registers. The stages ran from the
project's own shell, one after another, on this machine's 15 cores, with nothing heavy beside the detailed route but
the function part of CI at the lowest priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Commit of the stage's scripts
   * - ``cluster-place`` (synthesis rerun first, same netlist byte for byte)
     - 802 s
     - 853a70f
   * - ``cluster-cts``
     - 980 s
     - 853a70f
   * - ``cluster-grt`` with the repairs of each mode and the judgement
     - 1,021 s
     - 853a70f
   * - ``cluster-route`` (detailed route 4,704 s, then fill)
     - 4,733 s
     - 853a70f
   * - ``cluster-eco`` (extraction, three repair sessions, the route session, checks)
     - 580 s
     - 853a70f
   * - ``cluster-final``
     - 856 s
     - 853a70f

1. Shift port bands, shown first on C4
--------------------------------------

The specification's shift budget now asks, at every corner, that each port's earliest and latest drive (and
strobe) times, counted from the mean arrival of its group's edge at the top's registers, enclose half a period
after that edge. The group edges were measured on C4's final database and parasitics with
``scripts/shift_edges.tcl``, one corner a session, as the mean over the top's registers of each group (the SDC
helper's ``mean_clock_arrival``):

.. code-block:: text

   EDGE fast group 0 top registers 1480 mean 288.0 partition pins 190.7 to 220.2 ps
   EDGE fast group 1 top registers  832 mean 1008.4 partition pins 860.0 to 1002.2 ps
   EDGE fast group 2 top registers    2 mean none partition pins 192.8 to 230.2 ps
   EDGE fast group 3 top registers 1430 mean 1029.1 partition pins 870.1 to 1014.3 ps
   EDGE typ group 0 top registers 1480 mean 341.1 partition pins 220.6 to 254.8 ps
   EDGE typ group 1 top registers  832 mean 1230.7 partition pins 1045.7 to 1223.8 ps
   EDGE typ group 3 top registers 1430 mean 1252.6 partition pins 1057.6 to 1238.5 ps
   EDGE slow group 0 top registers 1480 mean 440.9 partition pins 277.3 to 321.0 ps
   EDGE slow group 1 top registers  832 mean 1649.7 partition pins 1393.7 to 1644.4 ps
   EDGE slow group 2 top registers    2 mean none partition pins 288.8 to 341.8 ps
   EDGE slow group 3 top registers 1430 mean 1672.1 partition pins 1407.5 to 1661.7 ps

(The two "registers" of group 2 are its two partitions, which the mean leaves out.) Each band runs from 2,000 ps
plus the FF mean less 100 ps to 2,000 ps plus the SS mean plus 100 ps, rounded outwards to 50 ps; group 2 has no
register on the top, so its band is judged as written and also encloses 2,000 ps itself. Groups 2 and 3 count from
the falling edge, so their virtual clocks rise at 2,000 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Drive and strobe band (ps from the group's tester edge)
     - Nominal
     - Spare at FF / SS
   * - 0 (rising)
     - 2,150 to 2,550
     - 2,350
     - 138 / 109
   * - 1 (rising)
     - 2,900 to 3,750
     - 3,325
     - 108 / 100
   * - 2 (falling)
     - 1,900 to 2,600
     - 2,250
     - judged as written: 100 / 600
   * - 3 (falling)
     - 2,900 to 3,800
     - 3,350
     - 129 / 128

``signoff run signoff/tfp_cluster_shift.toml --only sdc,slack`` on C4 with these bands (its own ``--out``):

.. code-block:: text

   OPEN  slack        67 of 69 items passed, 222 s
   FAIL  sdc          31 of 33 items passed, 798 s
           fail pending/input_delay/shift: nothing fails under the pending row tfp_cluster*:sdc:input_delay/shift: remove the row
           fail pending/output_delay/shift: nothing fails under the pending row tfp_cluster*:sdc:output_delay/shift: remove the row

Every ``sdc`` item of ``shift`` passed at every corner; the two failures are the pending rows that called the old
limit a misstatement, which were then removed. ``slack`` kept only C4's ``capture`` hold miss (-2.9 ps at FF),
which is no port of ``shift``. The ports' own slacks in ``shift`` on C4, from the same script (worst over each
group's ports against its tester clock):

.. code-block:: text

   PORTS fast group 0 inputs setup 1377.4 hold 1881.2 outputs setup 1392.5 hold 1821.8 ps
   PORTS fast group 1 inputs setup 724.7 hold 1891.8 outputs setup 1288.7 hold 1279.0 ps
   PORTS fast group 2 inputs setup 1327.0 hold 1658.7 outputs setup 1148.5 hold 1814.1 ps
   PORTS fast group 3 inputs setup 731.0 hold 1813.7 outputs setup 1292.4 hold 1228.3 ps
   PORTS slow group 0 inputs setup 1374.6 hold 1751.7 outputs setup 1019.2 hold 2050.2 ps
   PORTS slow group 1 inputs setup 1157.6 hold 1238.6 outputs setup 332.9 hold 1951.9 ps
   PORTS slow group 2 inputs setup 1324.9 hold 1549.7 outputs setup 788.1 hold 2067.7 ps
   PORTS slow group 3 inputs setup 1178.0 hold 1120.8 outputs setup 377.1 hold 1888.7 ps

The least margin is group 1's outputs at SS, +332.9 ps, then group 3's, +377.1 ps: an output strobed 0.9 ns
after the group's edge at FF must already be valid then at SS. The scan simulation on C4's netlist with the
nominal times passed every item (170 chains, 112,370 bits, 0 wrong, ``reset_static``, ``group_phases``).

The early run judges the delays as written against ideal clocks, so groups 0, 1 and 3 fail there; those two
``early/`` rows stay in ``signoff/pending`` with that reason.

2. Why the top's registers were early, and the new aim
------------------------------------------------------

Flat timing of C4 at SS put the partitions' registers 188 ps after their clock pins on average (u_partition_0:
pin 273.3 ps, registers 461.0 ps on average, 403.4 ps at its macros, 477.5 ps at its latest register), while the
top's registers were on average 30 to 50 ps before them (late arrival at SS, mean by unit: ``u_reorder`` 430.2 ps,
``u_stream_hash`` 428.3, ``u_dispatch`` 417.9, ``u_management`` 410.9). The cause is the tree stage's aim: every
quarter head was aimed at the partition pins' arrival plus the middle of the partition's insertion (116 to 190 ps),
153 ps, which counts its macros, clocked 46.7 ps ahead of its registers; the tree builder and the head alignment
then met that aim (C4's quarter registers 155 ps after the pins, routed). The reorder buffer's capture at 355.3 ps
in the failing path is that aim less the 5% early derate, against a partition launch at the late end of its
registers (458.7 ps).

C5 aims every head at the pins plus 188 ps, the partitions' mean register insertion, with a window of -20 to
+15 ps (C4: -20 to +40). The tree stage's log:

.. code-block:: text

   [INFO FLW-0956] partition pins at 329.0 ps at the slow corner, quarter registers aimed at 517.0 ps, 497.0 to 532.0 ps
   [INFO FLW-0944] group 0 quarter: 51 heads, 57 delay cells, registers 497.1 / 517.7 / 529.8 ps at the slow corner
   [INFO FLW-0944] group 1 quarter: 4 heads, 6 delay cells, registers 504.4 / 516.8 / 536.8 ps at the slow corner
   [INFO FLW-0944] group 3 quarter: 33 heads, 34 delay cells, registers 505.6 / 518.0 / 527.9 ps at the slow corner

(C4: aimed at 482.1 ps; 5, 1 and 0 delay cells.) Flat timing on the tree's database with placement parasitics
(``make flat-timing-stage FLAT_STAGE=cts FLAT_MODES=func``), by path class:

.. code-block:: text

   CLASS func_slow top_to_partition   setup     53.2 ps  hold    154.0 ps
   CLASS func_slow partition_to_top   setup     58.0 ps  hold    136.4 ps
   CLASS func_slow inside_top         setup     31.2 ps  hold     51.8 ps
   CLASS func_slow inside_partition   setup     11.4 ps  hold     13.8 ps
   PASS skew_slow: 81.0 ps, from 455.4 ps at u_partition_5/u_parameters.u_macro/clk, limit 100 ps
   CLASS func_fast top_to_partition   setup    403.0 ps  hold     91.3 ps
   CLASS func_fast partition_to_top   setup    473.0 ps  hold     62.9 ps
   CLASS func_fast inside_top         setup    497.1 ps  hold     23.9 ps
   CLASS func_fast inside_partition   setup    440.6 ps  hold      3.3 ps
   PASS skew_fast: 44.7 ps, from 306.3 ps at u_partition_5/u_parameters.u_macro/clk, limit 100 ps

Its ``parasitics`` item fails there and at the global route: the estimate writes no parasitics for the 20 nets
that input ports drive (``scan_enable``, ``scan_in[*]``), so those are timed without wires at these two stages.

The flat skew cannot come under about 75 ps with this partition: its own spread from its macros to its latest
register is 74 ps at SS (130 to 204 ps after its pin), and the column points differ by about 17 ps (C4, routed:
partition pins from 265.1 ps in column 2 to 282.1 ps in column 3). Both flat extremes lie inside partitions.

3. Repairs before the detailed route
------------------------------------

C4 lost 15.6 ps of hold at FF from the global to the detailed route (``capture``, +10.0 to -5.6 ps) and its slews
grew by up to 28%. C5 repairs slew with 40% of margin (capacitance 20%) at placement and at the global route, hold
to 24 ps at the tree and at the global route, and at the global route in ``capture``, ``shift`` and ``func`` in turn,
a session each (``flow/cluster/grt_modes.tcl``); then each mode is judged (``flow/cluster/grt_check.tcl``): setup met
at SS, hold at least 21 ps at FF (the measured loss plus 5 ps), no slew or capacitance over 90% of its limit.

.. code-block:: text

   3_4_place_resized: [INFO RSZ-0034] Found 280 slew violations.  [INFO RSZ-0038] Inserted 105 buffers in 157 nets.
   4_1_cts:           [INFO RSZ-0046] Found 4131 endpoints with hold violations.  [INFO RSZ-0032] Inserted 3713 hold buffers.
   5_1_grt:           [INFO RSZ-0034] Found 553 slew violations.  [INFO RSZ-0038] Inserted 474 buffers in 453 nets.
                      [INFO RSZ-0032] Inserted 53 hold buffers.
   [INFO FLW-0971] global-route repair in capture: 106 cells added; hold at FF -12.5 -> 22.8 ps, setup at SS 1514.1 -> 1514.1 ps
   [INFO FLW-0971] global-route repair in shift: 6 cells added; hold at FF -17.8 -> 24.1 ps, setup at SS 92.4 -> 92.4 ps
   [INFO FLW-0971] global-route repair in func: 1 cells added; hold at FF 24.0 -> 24.0 ps, setup at SS -95.0 -> 11.1 ps

   func     setup SS     11.1 ps  setup FF    289.4 ps  hold FF     24.0 ps  hold SS     56.6 ps
   func     worst slew at 85.7% of its limit, worst capacitance at 70.0% of its limit
   capture  setup SS   1514.1 ps  setup FF   1679.1 ps  hold FF     22.7 ps  hold SS     46.7 ps
   shift    setup SS     92.4 ps  setup FF    471.6 ps  hold FF     24.1 ps  hold SS     56.6 ps

The ``func`` session found setup at -95.0 ps after the hold cells of ``capture``: those share input paths with
``func``; its setup repair brought it to +11.1 ps, and ``capture`` still held 22.7 ps after it. The judgement was
seen to fail on a bad limit: with ``GRT_HOLD_LIMIT_PS=30`` it stops with ``[ERROR FLW-0973] global-route check in
func: hold 24.0 ps at FF, under 30 ps``. The hold cells are 8.11% of the top's cell area at the global route
(3,823 cells; C4 3.77%), most of them on the top chains' SI paths, whose hold at FF the 24 ps margin now covers.

Flat timing at the global route (global-route parasitics) found the top-to-partition setup at -82.7 ps at SS, where
the top's timing with the partition model found +11.1 ps: in the flat path from ``u_dispatch/u_dispatch/q[112]``
into ``u_partition_7``, 605.2 ps lie between the top's buffer ``place8535`` (BUFx10, 73.9 fF, four partition pins)
and the partition's input hold cell, on one top net and the partition's input. The model-based figure of that same
path was not read, so which of the two readings is off at the global route is not shown. The flat skew there was
116.0 ps (``u_reorder/entry_result[551]`` at 555.6 ps). Section 4 gives the routed figures.

4. The detailed route and the repair stage
------------------------------------------

The detailed route of C5 ended with 0 markers and 646,182 um of wire (C4: 0 markers, 636,796 um), its markers by
iteration 14,981, 4,251, 3,804, 220, 24, 6, 1, 1, 0 (C4: 12,232, 3,848, 3,747, 300, 99, 3, 0). The repair stage
read the routes' extracted parasitics in each mode and found nothing to repair: no slew or capacitance over its
limit and no hold under its 5 ps margin, so it changed nothing and its route session routed nothing:

.. code-block:: text

   [INFO FLW-0987] hold ECO in func: nothing to repair (hold 14.8 ps at FF, setup 34.9 ps at SS); the database is left as it was
   [INFO FLW-0987] hold ECO in capture: nothing to repair (hold 9.5 ps at FF, setup 1521.2 ps at SS); the database is left as it was
   [INFO FLW-0987] hold ECO in shift: nothing to repair (hold 23.3 ps at FF, setup 267.9 ps at SS); the database is left as it was
   [INFO FLW-0983] hold ECO route: 0 nets freed at pins without access, 0 nets without wires
   [INFO FLW-0988] hold ECO route: no net to route; the database is left as it was

Hold fell by 9.2 ps (``func``), 13.2 ps (``capture``) and 0.8 ps (``shift``) at FF from the global to the detailed
route, within the 21 ps that the global-route judgement asked for. The stage's checks on the routed parasitics:

.. code-block:: text

   func     slow  setup     34.9 ps      func     fast  hold      14.8 ps
   capture  slow  setup   1521.2 ps      capture  fast  hold       9.5 ps
   shift    slow  setup    267.9 ps      shift    fast  hold      23.3 ps

The repair stage's route with small cells was therefore not exercised on C5; its bar on large buffers and its
freed-pin retry stand as written, untested by a repair.

The cost is hold cells: 3,936 on the final top (8.33% of its 4,809.2 um2 of cells by the flow's report; the
project's final-database check counts 3,888 hold buffers, 8.23%, leaving out the 48 delay-line stages), against 1,641
(3.77%) on C4. 3,713 of them came from the tree stage's hold repair to 24 ps, most on the top chains' SI paths. Over
both levels the hold buffers are 6.07% of the cells. The final-database check's top-level item ``hold_buffers_top``
fails (limit under 8%); see section 6.

5. Flat timing by path class, before (C4) and after (C5)
--------------------------------------------------------

``make flat-timing`` on the final databases, both levels' netlists and parasitics read flat, worst slack by class
in ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - C4 setup SS
     - C5 setup SS
     - C4 hold FF
     - C5 hold FF
   * - top to partition (dispatch)
     - +106.2
     - +57.3
     - +55.4
     - +80.7
   * - partition to top (results into the reorder buffer)
     - **-8.1**
     - +89.6
     - +76.6
     - +50.0
   * - inside the top
     - +58.2
     - +34.0
     - +7.7
     - +22.9
   * - inside a partition
     - +11.2
     - +11.0
     - +3.2
     - +3.0

.. code-block:: text

   C5 PASS setup_func_slow: WNS 11.0 ps, TNS 0.0 ps
   C5 PASS insertion_slow: 489.1 ps at u_partition_5/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, limit 595 ps
   C5 PASS skew_slow: 96.4 ps, from 392.7 ps at u_partition_2/u_parameters.u_macro/clk, limit 100 ps
   C5 PASS hold_func_fast: WNS 3.0 ps, TNS 0.0 ps
   C5 PASS insertion_fast: 325.8 ps at u_reorder/entry_result[155]$_DFFE_PP_/CLK, limit 595 ps
   C5 PASS skew_fast: 66.6 ps, from 259.2 ps at u_partition_2/u_parameters.u_macro/clk, limit 100 ps
   C4 FAIL setup_func_slow: WNS -8.1 ps, TNS -23.6 ps;  skew_slow 93.7 ps;  skew_fast 60.0 ps

The setup miss into the reorder buffer is gone, at the cost of 49 ps on the dispatch paths, which keep +57.3 ps.
The skew did not come down to the 75 ps aimed at: at SS it runs from a partition's macros (392.7 ps in column 1)
to a partition's latest register (489.1 ps in column 2), both inside partitions, so the top's registers are no
longer at either end. The partition's own spread (74 ps from its macros to its latest register) and the columns'
difference in pin arrival set it, and neither changed here since the partition was not rebuilt.

The group edges and port slacks on C5 against the bands fixed from C4 (``scripts/shift_edges.tcl`` on C5's final
database):

.. code-block:: text

   EDGE fast group 0 top registers 1480 mean 310.3 partition pins 197.3 to 229.3 ps
   EDGE fast group 1 top registers  832 mean 1027.5 partition pins 855.6 to 1004.6 ps
   EDGE fast group 2 top registers    2 mean none partition pins 209.9 to 251.0 ps
   EDGE fast group 3 top registers 1430 mean 1060.9 partition pins 875.1 to 1020.4 ps
   EDGE typ group 0 top registers 1480 mean 368.6 partition pins 228.1 to 264.9 ps
   EDGE typ group 1 top registers  832 mean 1254.7 partition pins 1041.9 to 1226.4 ps
   EDGE typ group 3 top registers 1430 mean 1291.1 partition pins 1063.1 to 1245.3 ps
   EDGE slow group 0 top registers 1480 mean 476.5 partition pins 285.3 to 331.7 ps
   EDGE slow group 1 top registers  832 mean 1680.5 partition pins 1389.1 to 1645.5 ps
   EDGE slow group 2 top registers    2 mean none partition pins 307.9 to 365.2 ps
   EDGE slow group 3 top registers 1430 mean 1721.1 partition pins 1413.1 to 1668.7 ps
   PORTS slow group 1 inputs setup 1191.5 hold 1201.1 outputs setup 267.9 hold 1950.6 ps
   PORTS slow group 3 inputs setup 1209.7 hold 1123.0 outputs setup 336.9 hold 1960.0 ps
   PORTS fast group 1 inputs setup 752.7 hold 1867.5 outputs setup 1223.1 hold 1280.1 ps
   PORTS fast group 3 inputs setup 745.1 hold 1807.2 outputs setup 1279.4 hold 1281.3 ps

The least spare is 69.5 ps, group 1 at SS (band end 3,750 ps against 2,000 + 1,680.5 ps); every band keeps more
than the 50 ps asked. The ports' least slack in ``shift`` is +267.9 ps (setup, group 1's outputs at SS); the
least hold is +1.123 ns. The stagger gaps on the routed top (``make stagger-routed``) are at least 506.3 ps at SS
(group 3 to group 0) and 574.1 ps at FF (group 2 to 3), against 500 ps, and the shift gates' gating hold at least
122.1 ps at SS and 29.3 ps at FF. (C4: 525.6 ps and 583.5 ps.) The first run of that check on C5 stopped with a
Tcl error: the new shift SDC set a variable ``early``, which the gap script, reading the SDC in its own session,
used as an array; the SDC's variables were renamed and the check passed.

6. Whole sign-off runs and the project's checks
-----------------------------------------------

Both whole runs of the top were started side by side with ``--record`` (``tfp_cluster`` on 7 jobs,
``tfp_cluster_shift`` on 5) beside the project's checks. The machine ran out of its 47 GB of memory 11 minutes in
and the kernel stopped the shift run (exit 137); the shift run was started again on 7 jobs once the other had
reached ``drc``:

.. code-block:: text

   SIGNOFF FAIL tfp_cluster (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record
           error run: rebuilt.built: there is no file build/cluster/reports/ir/tfp_cluster_bumps.toml
   SIGNOFF PASS tfp_cluster_shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``tfp_cluster`` took 4,285 s and ``tfp_cluster_shift`` 4,327 s; ``drc`` passed in both (258 rules), and ``goals``
passed in the first. Its only miss, ``rebuilt``, is the bump sources, which ``make cluster-ir-early`` writes from the
top's grid and which no stage of ``make signoff`` ran; it was run on C5 (9 minutes), its file equals the committed
``signoff/tfp_cluster_bumps.toml`` byte for byte, and ``make signoff`` now runs it after placement. A second whole
run of ``tfp_cluster`` was started then (section 7).

The signoff figures on C5, from the shift configuration's whole run (the three modes are the same in both
configurations):

.. code-block:: text

   setup/func/SS 0.034935 ns (at least 0), u_stream_hash/u_hashed/q[50]$_DFF_P_/QN to u_dispatch/u_matched/q[15]$_DFF_P_/D
   hold/func/FF 0.02206 ns (at least 0), time_base[31] to u_ingress/time_now_base[21]$_DFF_P_/D
   setup/shift/SS 1.1915 ns (at least 0), scan_in[66] to u_partition_3/scan_in[9]
   output_setup/shift/SS 0.26786 ns (at least 0), u_partition_3/scan_out[17] to scan_out[74]
   hold/shift/FF 0.0231 ns (at least 0), u_stream_hash/g_entry[11].u_target/q[9]$_SDFF_PN0_/QN to u_stream_hash/u_hashed/q[116]
   setup/capture/SS 1.5387 ns (at least 0), rst_n to u_stream_hash/g_entry[6].u_key_low/q[29]$_SDFF_PN0_/D
   hold/capture/FF 0.01796 ns (at least 0), time_base[31] to u_ingress/time_now_base[21]$_DFF_P_/D
   port_skew/func/SS/core_clk 0.023858 ns (at most 0.05555), u_reorder/verdict_data[17]$_SDFFE_PN0P_/CLK at 0.4521, mean 0.4282
   drop/VDD 0.52586 % (at most 2), 3.68 mV at u_partition_6 (586.158, 273.831)      [shift, 146.2 mW]
   drop/VSS 0.52386 % (at most 2), 3.67 mV at u_partition_5 (419.838, 63.217)

The project's checks on C5's final databases: ``four-state``, ``scan-sim-partition``, ``checks-partition``,
``scan-sim-cluster`` (170 chains, 112,370 bits, none wrong), ``flat-timing`` (all modes and corners pass) and
``stagger-routed`` pass; ``checks-cluster`` fails one item:

.. code-block:: text

   FAIL hold_buffers_top: 3888 hold buffers, 395.9 of 4809.2 um2 of cells, 8.23%, limit under 8%, 48 delay line stages not counted
   PASS hold_buffers_cluster: 20272 hold buffers, 2068.0 of 34083.2 um2 of cells, 6.07%, limit under 8%, 48 delay line stages not counted
   PASS slvt_top: 7499 of 31666 cells SLVT, 23.68%, limit 32%

The hold margin of 24 ps at the tree stage bought more than the route took: the routed top kept 14.8, 9.5 and 23.3 ps
at FF in ``func``, ``capture`` and ``shift`` (signoff: 22.1, 18.0 and 23.1 ps). A margin nearer the measured loss,
or hold repair left to the global-route stage alone, would have kept the hold cells under 8%; that needs another
rebuild from the tree stage and is left open in ``signoff/pending``.

7. The second whole run of ``tfp_cluster``
------------------------------------------

After ``make cluster-ir-early`` on C5, on 8 jobs, beside CI at the lowest priority for its first 14 minutes:

.. code-block:: text

   SIGNOFF PASS tfp_cluster: 30 passed; not applicable: frozen, antenna, faults, record

It took 3,838 s. Its figures equal the first run's: setup +34.9 ps, hold +17.96 ps, 324.53 mW, 646,183 um of wire,
4,381.5 um2 of cells (``runs/signoff.csv``). ``make ir-doc`` on the C5 whole runs and P5's gives the same drops as on
C4 to the digits of ``doc/ir_table.rst`` (top 1.217% VDD and 1.210% VSS in ``func``, 0.526% and 0.524% in ``shift``).
