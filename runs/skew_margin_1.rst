Skew margin: the partition's macro lead (P6) and the columns' pins (C7)
=====================================================================

Release 1.0 meets every target, but its flat core clock skew at SS is 94.4 ps against 100 ps. Two parts set it: the
partition's own spread from its earliest macro clock pin to its latest register (74.1 ps at SS), and the spread of
the eight partition clock pins at the top (17.2 ps at SS on the release build). This record reads both on the
release 1.0 databases, changes the partition's last stage and the top's clock distribution, and judges the result
on a development build: the partition P6 rebuilt from its tree stage, and the top C7 rebuilt from placement on
P6's views. The release 1.1 build is recorded in ``release_1_1.rst``.

The release 1.0 databases were rebuilt for this from commit f820a4a, whose flow is release 1.0's (9f03f39): the
partition to GDS by ``make partition-final`` (the same ``FLW-0941`` tap choice, the same setup and hold, the same
clock report as the release build's), and the top to its tree stage.

1. The release partition's clock at its macros
----------------------------------------------

``scripts/partition_clock.tcl`` (run by ``make partition-clock``; on release 1.0 it was run by hand with the same command) reads the routed netlist with the view's parasitics of one
corner in a session of its own, with only that corner's libraries, and prints the registers' and each macro clock
pin's early and late arrival (5% OCV, so the late arrival at SS is 5% over the early one), the worst hold slack at
each macro's inputs with the launch and capture clock of that path, and setup into and out of the macros. Arrivals
count the clock port's driving cell (``BUFx4_ASAP7_75t_R`` in the SDC), about 7 ps more than the figures in the
review, which leave it out. Release 1.0's partition, ``build/partition_clock/slow.log`` and ``fast.log``:

.. code-block:: text

   slow registers 3903 pins  early min  156.1 mean  169.2 max  183.0
   slow registers 3903 pins  late  min  186.1 mean  203.2 max  219.5
   slow macros 14 pins  early min  123.5 mean  133.6 max  138.8  late min  145.4 mean  156.5 max  162.8
   slow lead: registers' earliest against the macros' latest -6.7 ps, late means 46.7 ps, early means 35.6 ps
   slow setup into the macros: slack   12.4 at u_identification.u_macro/ce_in
   slow setup from the macros: slack  106.4 at stage10_elapsed[15]$_DFF_P_/D
   fast registers 3903 pins  early min   93.3 mean  102.0 max  109.1
   fast macros 14 pins  early min   76.8 mean   81.9 max   86.7  late min   89.3 mean   94.9 max  100.4
   fast lead: registers' earliest against the macros' latest -7.1 ps, late means 25.2 ps, early means 20.1 ps
   fast hold g_state_word[0].g_half[0].u_state.u_macro slack   20.4 at ...u_macro/wdata_in[50] launch clock   98.6 capture clock   89.6 lead    9.0
   fast hold g_state_word[0].g_half[1].u_state.u_macro slack   15.6 at ...u_macro/wdata_in[40] launch clock   99.5 capture clock   93.3 lead    6.2
   fast hold g_state_word[1].g_half[0].u_state.u_macro slack   18.3 at ...u_macro/wdata_in[48] launch clock  101.7 capture clock   95.5 lead    6.2
   fast hold g_state_word[1].g_half[1].u_state.u_macro slack   19.1 at ...u_macro/wdata_in[48] launch clock  101.7 capture clock   93.3 lead    8.4
   fast hold g_state_word[2].g_half[0].u_state.u_macro slack   24.9 at ...u_macro/wdata_in[0]  launch clock  101.0 capture clock   98.3 lead    2.7
   fast hold g_state_word[2].g_half[1].u_state.u_macro slack   23.6 at ...u_macro/wmask_in[0]  launch clock   97.9 capture clock   99.5 lead   -1.6
   fast hold u_identification.u_macro     slack   20.6 at u_identification.u_macro/addr_in[3]  launch clock   99.9 capture clock   96.7 lead    3.2
   fast hold u_parameters.u_macro         slack   61.3 at u_parameters.u_macro/addr_in[5]      launch clock   97.5 capture clock   89.3 lead    8.2
   fast hold: 0 macro inputs under 10 ps of slack, of 1266 (1266 constrained)

The partition's hold cells on the release database (``6_hold.rpt``; the class line is new and was read on P6, whose
hold cells are the same 2,048): 2,048 cells, 209.0 um2, 5.71% of the standard-cell area, none on a macro input.

What this shows:

- The lead of the late means at SS is 46.7 ps, the review's figure. The macros' late arrivals at SS spread over
  17.4 ps (145.4 to 162.8 ps), the parameter SRAM earliest, so the partition's own spread is 219.5 - 145.4 = 74.1 ps.
- The hold lead, launch clock against capture clock on the worst hold path into each macro at FF, is 9.0 ps only at
  ``g_state_word[0].g_half[0]``: the review's pair (92.0 against 83.0 ps there, 98.6 against 89.6 ps here). At the
  other seven macros it is already between -1.6 and 8.4 ps on release 1.0, since their data paths are longer, and
  what protects them is the hold slack itself: every macro input has at least 15.6 ps at FF against the flow's hold
  margin of 10 ps. The review's 9.7 to 10.6 ps of slack on the 384 regfile write-data inputs was not seen on this
  database (least 15.6 ps).
- Setup into the macros at SS is the partition's worst setup path (12.4 ps, the identification SRAM's enable); a
  later macro clock gives it time. Setup out of the macros has 106.4 ps.

2. How the lead comes down without losing the hold at the macros
---------------------------------------------------------------

Trials on the release database, each buffer of the macro branch given the RVT flavour of its own footprint (the
same file, ``PCLK_SWAPS``; a flavour swap changes no wire):

.. list-table::
   :header-rows: 1

   * - Branch buffers in RVT
     - SS lead (late means)
     - FF lead (late means)
     - Least macro input hold at FF
   * - none (release 1.0)
     - 46.7 ps
     - 25.2 ps
     - 15.6 ps
   * - root and trunk
     - 23.6 ps
     - 16.9 ps
     - 7.3 ps (11 inputs under 10 ps)
   * - root, trunk and the eight macro buffers
     - 8.4 ps
     - 11.3 ps
     - 1.7 ps (47 inputs under 10 ps)

The RVT flavour adds about 2.8 times as much delay at SS as at FF on these buffers, which drive long wires, while the
register tree scales by 1.7 between the late means. So every picosecond taken off the SS lead costs about a third of a
picosecond of hold at FF, the least that any delay added to the branch can cost. The review's plan to keep the hold
lead of 9 ps at every macro and take the SS lead to about 30 ps cannot be met as written: the lead of
``g_state_word[0].g_half[0]`` is 9.0 ps and the others' are below it already, and any delay on the branch that takes
16.7 ps off the SS lead takes about 5 ps off each macro's FF hold lead. What the lead protects is kept instead: no
macro input falls under the flow's hold margin of 10 ps at FF, so no macro input needs a hold cell.

The flow now does this:

- The tree stage's tap choice (``flow/partition/cts_repair.tcl``) aims the SS lead, as estimated there plus the growth
  from the tap choice to the routed partition measured on release 1.0 (36.6 to 46.7 ps, so
  ``PARTITION_MACRO_LEAD_GROWTH_PS = 10.1``), at ``PARTITION_MACRO_TAP_LEAD_PS = 45``, the lead before the last stage.
  The branch stays in LVT through the tree, the global route and the route, so the tree stage's hold repair sees the
  branch as routed and no macro input is buffered against a lead that routing later restores.
- The last stage (``flow/partition/eco_swaps.tcl``, in the session that already chose the setup swaps, with the
  routed database's own parasitics at each corner) sets the lead: for each choice of the shared trunk and root
  buffers, the per-macro buffers of the macros clocked earliest at SS take the RVT flavour one at a time until the SS
  lead reaches ``PARTITION_MACRO_LEAD_PS = 30``; a swap is kept only if the lead stays above 25 ps
  (``PARTITION_MACRO_LEAD_BAND_PS = 5``) and no macro input falls under ``PARTITION_MACRO_HOLD_MARGIN_PS = 10`` of hold
  slack at FF. The set whose lead comes nearest 30 ps is applied with the setup swaps (``FLW-0978``, ``FLW-0979``).

3. P6: the partition rebuilt from its tree stage
------------------------------------------------

``make partition-final`` from the tree stage (the synthesis, floorplan and placement of release 1.0 kept), then
``make partition-views``. The tree stage's tap choice and the last stage's lines (``4_1_cts.log``,
``6_eco_swaps.log``):

.. code-block:: text

   [INFO FLW-0941] 8 macros on clkbuf_macro_root from clk (depth 0), 36.6 ps ahead at the slow corner and 13.5 ps at the fast one, 46.7 ps expected at the slow corner when routed, for 45.0 ps
   [INFO FLW-0978] macro lead: {clkbuf_macro_7 clkbuf_macro_0 clkbuf_macro_6 clkbuf_macro_3 clkbuf_macro_2 clkbuf_macro_4 clkbuf_macro_5} to RVT gives a slow lead of 34.3 ps, fast 16.3 ps, least macro input hold 12.6 ps
   [INFO FLW-0978] macro lead: {clkbuf_macro_trunk clkbuf_macro_7 clkbuf_macro_0 clkbuf_macro_4} to RVT gives a slow lead of 29.0 ps, fast 14.5 ps, least macro input hold 10.2 ps
   [INFO FLW-0978] macro lead: {clkbuf_macro_root clkbuf_macro_7 clkbuf_macro_0 clkbuf_macro_6 clkbuf_macro_3 clkbuf_macro_4} to RVT gives a slow lead of 28.2 ps, fast 14.6 ps, least macro input hold 10.1 ps
   [INFO FLW-0978] macro lead: shared buffers {clkbuf_macro_trunk clkbuf_macro_root} to RVT not kept (slow lead 23.6 ps, 11 macro inputs under 10.0 ps of hold)
   [INFO FLW-0979] macro lead: 4 branch buffers to RVT; lead of the late means 46.7 to 29.0 ps at the slow corner and 20.1 to 14.5 ps at the fast one; least macro input hold 15.6 to 10.2 ps at the fast corner, 0 inputs under 10.0 ps
   [INFO FLW-0970] setup ECO: 0 cells to SLVT; setup 11.7 to 11.7 ps at the slow corner, hold 0.6 to 0.6 ps at the fast one

The tap choice is release 1.0's (depth 0, the clock port's net, the earliest tap there is), and its corrected
estimate, 46.7 ps, is what the route gave. (The fast lead in ``FLW-0979`` is between the early means, as the flow's
clock report gives it.)

The routed partition's clock report (``6_clock.rpt``, both corners in the flow's session) and its hold cells
(``6_hold.rpt``):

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
   setup slow: worst 11.7 ps, total 0.0 ps
   hold fast: worst 0.6 ps, total 0.0 ps

``make partition-clock`` on P6 (one corner a session):

.. code-block:: text

   slow macros 14 pins  early min  139.7 mean  148.4 max  161.4  late min  165.2 mean  174.2 max  189.3
   slow lead: registers' earliest against the macros' latest -33.2 ps, late means 29.0 ps, early means 20.8 ps
   slow setup into the macros: slack   22.3 at u_identification.u_macro/ce_in
   slow setup from the macros: slack   94.3 at stage10_elapsed[15]$_DFF_P_/D
   fast macros 14 pins  early min   84.4 mean   87.5 max   94.3  late min   97.8 mean  101.5 max  109.4
   fast lead: registers' earliest against the macros' latest -16.0 ps, late means 18.5 ps, early means 14.5 ps
   fast hold g_state_word[0].g_half[0].u_state.u_macro slack   10.2 at ...u_macro/wdata_in[50] launch clock   98.6 capture clock   99.8 lead   -1.2
   fast hold g_state_word[0].g_half[1].u_state.u_macro slack   11.0 at ...u_macro/wdata_in[40] launch clock   99.5 capture clock   97.8 lead    1.7
   fast hold g_state_word[1].g_half[0].u_state.u_macro slack   13.7 at ...u_macro/wdata_in[48] launch clock  101.7 capture clock  100.1 lead    1.6
   fast hold g_state_word[1].g_half[1].u_state.u_macro slack   14.5 at ...u_macro/wdata_in[48] launch clock  101.7 capture clock   98.0 lead    3.7
   fast hold g_state_word[2].g_half[0].u_state.u_macro slack   13.9 at ...u_macro/wdata_in[0]  launch clock  101.0 capture clock  109.3 lead   -8.3
   fast hold g_state_word[2].g_half[1].u_state.u_macro slack   19.0 at ...u_macro/wmask_in[0]  launch clock   97.9 capture clock  104.1 lead   -6.2
   fast hold u_identification.u_macro     slack   16.0 at u_identification.u_macro/addr_in[3]  launch clock   99.9 capture clock  101.3 lead   -1.4
   fast hold u_parameters.u_macro         slack   51.4 at u_parameters.u_macro/addr_in[5]      launch clock   97.5 capture clock   99.2 lead   -1.7
   fast hold: 0 macro inputs under 10 ps of slack, of 1266 (1266 constrained)

.. list-table:: Release 1.0's partition against P6
   :header-rows: 1

   * - Figure
     - Release 1.0
     - P6
   * - SS lead, late means
     - 46.7 ps
     - 29.0 ps
   * - FF lead, early means / late means
     - 20.1 / 25.2 ps
     - 14.5 / 18.5 ps
   * - Earliest macro clock pin at SS (late)
     - 145.4 ps (parameters)
     - 165.2 ps (identification)
   * - Partition spread at SS, earliest macro to latest register
     - 74.1 ps
     - 54.3 ps
   * - FF hold lead on the worst hold path, per macro
     - -1.6 to 9.0 ps
     - -8.3 to 3.7 ps
   * - Least macro input hold slack at FF; inputs under 10 ps
     - 15.6 ps; 0
     - 10.2 ps; 0
   * - Hold cells, share of cell area; on macro inputs
     - 2,048, 5.71%; 0
     - 2,048, 5.71%; 0
   * - Setup WNS at SS (func, flow); into / out of the macros
     - 11.7 ps; 12.4 / 106.4 ps
     - 11.7 ps; 22.3 / 94.3 ps

The partition's own spread at SS comes down by 19.8 ps. The literal hold lead at every macro is lower than before, so
the plan's "at least 9 ps" is not met as written; the hold that it stands for is met with no hold cell and 10.2 ps
least slack, against the 10 ps that the flow keeps for routing and flat timing. That margin is the one left to the
top's flat timing (4 to 6 ps worse than the partition alone, by the flow's own note), and the flat hold check at the
top judges it.

Full sign-off of P6 (``make signoff-tfp_partition JOBS=3`` and the same for ``tfp_partition_shift``, side by side,
beside the top's placement; not ``--release``):

.. code-block:: text

   SIGNOFF PASS tfp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.014599 hold_slack_ns=0.001654 ... power_mw=39.873
   SIGNOFF PASS tfp_partition_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.014599 hold_slack_ns=0.001654 ... power_mw=17.232

Setup at SS is 14.6 ps in sign-off (release 1.0: 12.4 ps), since the identification SRAM's enable, the worst path,
now has a later capture clock (22.3 ps into the macros); the worst path is now ``mgmt_request_valid`` to a
context register. Hold is release 1.0's 1.7 ps at the ``scan_in`` ports.

4. The columns' clock pins at the top
-------------------------------------

The release build's routed top was not at hand (this machine's build folders were empty at the start), so the cause
was read on release 1.0's top rebuilt to its tree stage on release 1.0's partition views (``make cluster-place``,
``cluster-ir-early``, ``cluster-cts`` at f820a4a), from its clock structure report and the column nets' loads, and
set against the routed pins of C5 and C6 (``closure_c6.rst``, section 4). Each column buffer drove, besides its two
partition clock pins 55 um north and south of it:

.. list-table::
   :header-rows: 1

   * - Column
     - Other loads on the column net (release 1.0 flow, tree stage)
     - Pins at the tree stage, SS
     - Pins routed, C6, SS
   * - 0
     - the quarter tree's head, and two ``BUFx4`` delay cells ahead of the two late clock gates that the clock stage
       hangs on the column point (``FLW-0957``), 12 to 15 um east
     - 329.5, 330.4 ps
     - 282.3, 282.8 ps
   * - 1
     - the quarter tree's head and the APB domain's test clock buffer
     - 328.5, 327.9 ps
     - 269.4, 270.3 ps
   * - 2
     - none (group 2 has no register in the spine)
     - 324.7, 323.9 ps
     - 265.6, 272.6 ps
   * - 3
     - the quarter tree's head
     - 326.1, 326.8 ps
     - 277.6, 277.4 ps

The branches are matched up to the column buffers, but the column nets are not: the column with most loads (0) is the
latest on every build, and the column with none (2) the earliest, at the tree stage and routed. The loads also pull
the column net's routing toward the spine's cells, so the pin stubs do not run alike; the 7.0 ps between column 2's two
pins on C6 is not explained by loads, and is counted as the route-to-route drift the plan allows for (up to 12 ps
between C5 and C6 on one placement).

The fix (``flow/cluster/cts.tcl``): each column buffer now drives its two partition clock pins alone, and a spine
buffer beside it, on the same branch end, drives everything else in the column (the quarter tree's head, the APB
test clock, and the late clock gates and their delay cells that ``flow/cluster/cts_repair.tcl`` hangs there). Group 2
gets an unloaded spine buffer too, so that the four branch ends carry the same two buffer inputs; without it, a first
try on release 1.0's placement gave column 2's pins 6.7 ps early at the tree stage (323.9 and 324.7 ps against 329.6
to 331.6 ps). The clock structure report now lists each column and spine buffer's loads and each pin's distance.

C7 is the top rebuilt from placement on P6's views (``make cluster-place``, ``cluster-ir-early``, ``cluster-cts``,
then ``make flat-timing-stage FLAT_STAGE=cts FLAT_MODES=func``). Its tree stage (``4_clock_structure.rpt``):

.. code-block:: text

   u_partition_0/clk                                     330.6      200.1
   u_partition_1/clk                                     331.5      200.9
   clkbuf_column_0 drives 2: u_partition_1 (tfp_partition) 56.3 um away, u_partition_0 (tfp_partition) 54.9 um away
   clkbuf_spine_0 drives 1: clkbuf_quarter_0 (BUFx12f_ASAP7_75t_SL)
   u_partition_2/clk                                     330.4      199.8
   u_partition_3/clk                                     329.5      199.0
   clkbuf_spine_1 drives 2: clkbuf_apb_test (BUFx12f_ASAP7_75t_SL), clkbuf_quarter_1 (BUFx12f_ASAP7_75t_SL)
   u_partition_4/clk                                     329.0      199.1
   u_partition_5/clk                                     328.2      198.4
   clkbuf_spine_2 drives 0:
   u_partition_6/clk                                     329.0      198.7
   u_partition_7/clk                                     329.9      199.5
   clkbuf_spine_3 drives 1: clkbuf_quarter_3 (BUFx12f_ASAP7_75t_SL)

The pins spread over 3.3 ps at SS and 2.5 ps at FF at the tree stage (release 1.0's flow on the same kind of
placement: 6.5 ps at SS). With the quarter trees now behind a lightly loaded spine buffer, the spine's registers come
earlier and the clock stage gives them more delay cells (``FLW-0944``: 77, 9 and 66 ``BUFx4`` delay cells in groups
0, 1 and 3, against 57, 6 and 34), still aimed at the partitions' mean register arrival; no late gate needed the
column point (no ``FLW-0957``).

Flat timing on the tree stage's database (placement parasitics, the routed P6 inside; ``build/flat_cts``):

.. code-block:: text

   PASS skew_slow: 57.5 ps, from 479.7 ps at u_partition_5/u_identification.u_macro/clk, limit 100 ps
   PASS skew_stop_slow: 57.5 ps, from u_partition_5/u_identification.u_macro/clk to u_partition_1/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, stop above 95 ps
   PASS insertion_slow: 537.2 ps at u_partition_1/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_fast: 34.3 ps, from 319.3 ps at u_partition_5/g_state_word[0].g_half[1].u_state.u_macro/wclk, limit 100 ps
   FAIL parasitics_func_slow: 20 drivers with loads lack parasitics scan_enable {scan_in[152]} {scan_in[153]} {scan_in[154]}
   FAIL setup_func_slow: WNS -0.0 ps, TNS -0.0 ps
   FAIL hold_func_fast: WNS -0.3 ps, TNS -1.1 ps

At the tree stage C6 read 81.0 ps of flat skew at SS and 96.4 ps (C5) routed; C7 reads 57.5 ps. As on C5 and C6, this
stage's ``parasitics`` item fails (no estimate for the 20 nets that input ports drive) and its setup and hold are from
before the global route's repairs.

C7 routed
~~~~~~~~~

The later stages ran as in release 1.0 (``make cluster-grt``, ``cluster-route``, ``cluster-eco``,
``cluster-final``; 1,004, 3,346, 1,471 and 587 s). The global route's check (``5_1_grt_check_func.log``):

.. code-block:: text

   func     setup SS     14.1 ps  setup FF    241.2 ps  hold FF      6.5 ps  hold SS     25.0 ps
   func     hold FF      6.5 ps on the scan paths (limit 6),     19.1 ps on the rest (limit 15)
   func     hold cells 1670 cells, 170.4 um2: si 1059 input_port 274 from_partition 0 to_partition 0 output_port 0 top 337, 3.73% of 4568.5 um2 of cells (limit 6%)

The repair stage after the route (``FLW-0980``, ``FLW-0987``) and its checks on the routed database (``5_7_eco_check_*.log``):

.. code-block:: text

   [INFO FLW-0980] hold ECO in func: 8 cells new or resized, 8 wires removed; before it, hold -14.5 ps at FF and setup 51.3 ps at SS
   [INFO FLW-0987] hold ECO in capture: nothing to repair (hold 9.6 ps at FF, setup 1521.2 ps at SS); the database is left as it was
   [INFO FLW-0987] hold ECO in shift: nothing to repair (hold 7.1 ps at FF, setup 281.9 ps at SS); the database is left as it was
   func     slow  setup     51.4 ps
   func     fast  hold       5.0 ps
   capture  fast  hold       9.6 ps
   shift    fast  hold       7.1 ps

The route took 14.5 ps more hold from ``func`` than the global route's margin allowed for (the repair stage took it
with 8 cells; release 1.0's route needed 7), so X1's weakness of the repair stage stays as listed. The final top
(``6_slack.rpt``, ``6_hold.rpt``, ``FLW-0960``): setup 51.4 ps at SS (release 1.0: 90.0 ps), hold 5.0 ps at FF,
0 router markers, 1,725 hold cells, 3.85% of the top's cell area (release 1.0: 3.09%). With P6's 2,048 a partition,
hold cells are 1,848 of 33,843 um2 over both levels, 5.46% (release 1.0: 5.36%).

The partitions' clock pins on the final database (``6_clock_structure.rpt``, late at SS, early at FF):

.. list-table::
   :header-rows: 1

   * - Column
     - Pins
     - C6 SS
     - C7 SS
     - C6 FF
     - C7 FF
   * - 0
     - ``u_partition_0``, ``_1``
     - 282.3, 282.8
     - 276.1, 276.4
     - 168.9, 169.4
     - 163.1, 163.4
   * - 1
     - ``u_partition_2``, ``_3``
     - 269.4, 270.3
     - 270.4, 270.2
     - 159.8, 160.5
     - 158.2, 158.0
   * - 2
     - ``u_partition_4``, ``_5``
     - 265.6, 272.6
     - 271.5, 271.1
     - 155.0, 161.8
     - 159.1, 158.8
   * - 3
     - ``u_partition_6``, ``_7``
     - 277.6, 277.4
     - 271.6, 271.9
     - 166.1, 165.9
     - 159.2, 159.5

The pins spread over 6.2 ps at SS (270.2 to 276.4) and 5.4 ps at FF, against 17.2 and 14.4 ps on C6; the two pins
of a column are within 0.5 ps of each other. Column 0 is still the latest, by 4.5 ps: its last branch stage, from
``clkbuf_branch_0_2`` to ``clkbuf_column_0``, takes 45.4 ps at SS against 36.8 to 38.3 ps in the other groups
(the routed wire of that segment; the column nets themselves now differ by under 1 ps). That is within the drift
the plan allows for, and the skew budget does not count on it.

Flat timing of C7 (``make flat-timing``: the top's and P6's netlists with each copy's parasitics, one session a
mode and corner; ``build/flat``; 1,460 s), every item PASS:

.. code-block:: text

   PASS skew_slow: 62.9 ps, from 417.5 ps at u_partition_3/u_identification.u_macro/clk, limit 100 ps
   PASS insertion_slow: 480.4 ps at u_stream_hash/g_entry[9].u_key_high/q[0]$_SDFF_PN0_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_fast: 43.9 ps, from 272.0 ps at u_partition_3/g_state_word[0].g_half[1].u_state.u_macro/wclk, limit 100 ps
   PASS insertion_fast: 315.9 ps at u_ingress/u_frame/q[8]$_DFF_P_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS setup_func_slow: WNS 23.4 ps, TNS 0.0 ps
   PASS hold_func_fast: WNS 5.0 ps, TNS 0.0 ps
   CLASS func_slow inside_partition   setup     23.4 ps  hold     16.0 ps
   CLASS func_slow inside_top         setup     58.3 ps  hold     22.9 ps
   CLASS func_slow partition_to_top   setup     39.9 ps  hold    136.4 ps
   CLASS func_fast inside_partition   setup    437.7 ps  hold      5.1 ps
   PASS hold_shift_fast: WNS 7.1 ps, TNS 0.0 ps
   PASS scan_clk_slew_typ: 53.1 ps at most over 10 pins, limit 60 ps
   PASS hold_capture_fast: WNS 7.3 ps, TNS 0.0 ps

.. list-table:: Release 1.0 against C7 (flat timing of the final databases)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - C7
   * - Flat skew at SS / FF
     - 94.4 / 64.6 ps
     - 62.9 / 43.9 ps
   * - Insertion at SS / FF
     - 487.3 / 324.3 ps
     - 480.4 / 315.9 ps
   * - Earliest sink at SS
     - 392.9 ps, a partition's parameter SRAM
     - 417.5 ps, a partition's identification SRAM
   * - Partitions' pin spread at SS / FF
     - 17.2 / 14.4 ps
     - 6.2 / 5.4 ps
   * - Flat hold at FF, func / capture / shift
     - 3.4 (inside a partition) / 5.7 / 5.4 ps
     - 5.0 (inside the top; 5.1 inside a partition) / 7.3 / 7.1 ps
   * - Flat setup at SS, func
     - 11.4 ps
     - 23.4 ps (inside a partition)
   * - Top setup at SS (flow, final)
     - 90.0 ps
     - 51.4 ps
   * - Hold cells, top / both levels
     - 3.09% / 5.36%
     - 3.85% / 5.46%

Flat skew at SS is 62.9 ps, under the 80 ps asked and the 75 ps aimed at, from the partition's smaller spread
(-19.8 ps) and the matched pins (-11 ps). The worst hold inside the partitions in flat timing is 5.1 ps at FF, so
every macro input keeps at least that at the top, with the 10 ps margin of the partition alone less the 4 to 6 ps
that flat timing takes. Setup inside the partitions in flat timing is 23.4 ps at SS.

The stagger gaps on C7's routed database with its own parasitics (``make stagger-routed``,
``stagger_slow.log`` and ``stagger_fast.log``): 955.0, 565.3, 964.4 and 525.6 ps at SS, 567.4, 1,150.1, 579.9 and
1,130.8 ps at FF, ``STAGGER PASS`` at both corners (release 1.0: at least 516.1 ps). The chains and the tester's
bands are unchanged in design; their figures come again from the release 1.1 build's runs.

5. Still open
-------------

- The full sign-off of C7, ``make signoff-tfp_cluster`` (not ``--release``), passed 30 checks and failed one,
  ``record``: ``runs/signoff.csv`` holds release 1.0's figures, and C7's setup differs by more than the tolerance.

  .. code-block:: text

     FAIL  record       22 of 23 items passed, 0 s
             fail setup_slack_ns: 0.051398, recorded as 0.089982 (within 0.0222)
     SIGNOFF FAIL tfp_cluster (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
     figures: ... power_mw=324.64 ... setup_slack_ns=0.051398 hold_slack_ns=0.005021 ...

  The figures are written to ``runs/signoff.csv`` by a run with ``--record``, which was not run here (about 50
  minutes a run); ``tfp_cluster_shift`` was not run on C7. Section 6 records them.
- The release 1.1 build has not been run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of the release
  1.1 commit, with its four verdicts, ``make checks`` and the record ``release_1_1.rst``.
- The plan's rule that the hold lead stays at least 9 ps at every macro is not met as written (section 2); the hold
  it stands for is.
- The repair stage after the route took 8 ``func`` hold cells on C7 (14.5 ps lost from the global route to the
  route); X1's placement weakness stays listed.

6. The figures recorded
-----------------------

``runs/signoff.csv`` was renewed from P6 and C7 by ``--only`` runs with ``--record`` of the groups whose figures it
holds (``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained``, ``exceptions``,
``goals``), each with its own ``--out``: ``tfp_cluster`` and ``tfp_cluster_shift`` on C7 (6 jobs each, side by side,
1,026 s and 1,045 s), then ``tfp_partition`` and ``tfp_partition_shift`` on P6 (2 jobs each, 1,007 s and 813 s). Each ran its nine
groups to PASS (``SIGNOFF PARTIAL``, since the other groups were left out; ``record`` is not judged in a run that
writes it). The rows that changed:

.. code-block:: text

   tfp_cluster        setup_slack_ns  0.089982 -> 0.051398   hold_slack_ns 0.005114 -> 0.005021
                      power_mw        324.486  -> 324.636    cell_area_um2 4118.84 -> 4141.67
                      wire_length_um  637236   -> 633176
   tfp_cluster_shift  the same, power_mw 146.079 -> 146.115
   tfp_partition      setup_slack_ns  0.012388 -> 0.014599   power_mw 39.875 -> 39.8728
   tfp_partition_shift  setup_slack_ns 0.012388 -> 0.014599 power_mw 17.2328 -> 17.2322

The whole runs of every group, with ``record`` judged against these rows, are the release 1.1 build's.
