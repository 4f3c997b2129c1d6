Hold-cell recovery: the restitched partition (P7) and top (C8)
================================================================

Release 1.1 carries 1,922 hold cells on Q to SI paths in each partition and 1,062 at the top, because its chains are
stitched by location before the clock tree exists. ``scan_leaves_1_1.rst`` reads the cause on release 1.1's
databases. This record changes the flow so that the chains are stitched again by clock leaf after the tree, and
judges it on a development build: the partition P7 rebuilt from its tree stage on release 1.1's placement, and the
top C8 rebuilt from placement on P7's views. Both were built from this repository's flow at the commits named below,
in a build folder outside the repository, at the thread counts that the Makefiles fix. No RTL, constraint, margin or
uncertainty changed.

1. The restitch stage
---------------------

``flow/common/restitch.tcl``, called by each level's tree stage (``flow/partition/cts_repair.tcl``,
``flow/cluster/cts_repair.tcl``) after the tree and before the first repair: in the partition right after the macro
branch, at the top after the tree stage's arrival work (line FLW-0946) and before its design repair, with the
fast-corner arrivals of that session's database. The stage first writes that database (``4_0_tree.odb``). Then:

- Each chain is traced from its ``scan_in`` to its ``scan_out`` through buffers: the port buffer beside the input
  pin (``port_buffer_*``, within 6 um of the pin), the flops, and the kept cell at the output (the output port
  buffer, or an odd top chain's ``scan_out_inverter_*``). A top input whose net reaches a partition's ``scan_in`` is
  left as it is. The stage stops when a chain can't be traced (FLW-1103), when the flops traced differ from the
  level's scan flops (FLW-1105) or when a scan port has no buffer beside its pin (FLW-1102).
- Each set of chains (the partition's 19; each stagger group's at the top, group 1 with its APB domain first) takes
  its flops again: grouped by the cell that drives their clock pin, leaves in a serpentine over 14 um bands by their
  centres, neighbouring leaves swapped where the later-arriving one then comes first and the path grows by at most
  5 um, and within a leaf a nearest-neighbour path shortened by 2-opt. The sequence is cut at the chains' own
  lengths, so each chain keeps its ports, its group and its length; a chain never ends on a synchronizer's first
  stage.
- Only connections change; no placed cell moves. The resizer's buffers on the old scan nets that then drive nothing
  go, through the resizer's own ``remove_buffers``, one named cell a call. Removed by ``odb`` in the tree stage's
  session, such a cell left the resizer a stale pin, and the next ``repair_design`` stopped with ORD-2018 (seen on
  the first P7 run); ``remove_buffers`` with no name or an unmatched one removes every buffer, so each name and the
  cell count after each call are checked.
- The chains are traced again, and at the top exactly one chain must pass from the APB domain into the core
  (FLW-1111, FLW-1112). The report (``4_restitch.rpt``) gives each chain's leaves and joins, and every join with its
  capture-minus-launch lag at FF.

``make partition-restitch-damage`` (``scripts/restitch_damage.tcl``) runs the stage on three damaged copies of the
partition's tree-stage database, one a session, and passes only when each stops the stage with its own error
(``release_1_2/restitch_damage.rpt``):

.. code-block:: text

   damage chain: SI of u_contexts.g_context\[8\].entry\[50\]$_DFF_P_, flop 100 of scan_in[3], disconnected
   [ERROR FLW-1103] chain scan_in[3] to scan_out[3] cannot be traced after u_contexts.g_context\[3\].entry\[50\]$_DFF_P_: 0 scan loads
   damage flops: u_contexts.g_context\[8\].entry\[50\]$_DFF_P_, flop 100 of scan_in[3], bypassed
   [ERROR FLW-1105] the flops traced differ from the level's scan flops: 1 not on a chain (u_contexts.g_context\[8\].entry\[50\]$_DFF_P_), 0 traced that are not scan flops
   damage port: port_buffer_23592 on scan_in[3] removed
   [ERROR FLW-1102] scan port scan_in[3] has no buffer beside its pin: u_contexts.g_context\[11\].entry\[27\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) meets it

2. P7: the partition from its tree stage
----------------------------------------

Commit 077e824. The partition's results up to placement are release 1.1's (its clean build's ``3_place.odb``, the
same file by SHA-1); the tree stage, global and detailed route, the last stage and the views ran again. The tree
stage's tap choice is release 1.1's (line FLW-0941: 36.6 ps at SS, 46.7 ps expected routed).

The restitch (``release_1_2/partition_restitch.rpt``, its summary):

.. code-block:: text

   partition: 3903 flops on 312 leaves, 19 chains, 46 neighbour swaps for the later leaf first
   all: 19 chains, 3903 flops; joins between leaves 2437 before, 311 after, 136 of them with capture later than
     launch; worst lag 7.6 ps; scan path 9658 um before, 15773 um after (flop to flop, by location); 12 resizer
     buffers removed from the old scan nets

The leaf order costs scan wire: 15,773 um of flop-to-flop distance against 9,658 um for the location stitch, since a
leaf's flops lie in a box of about 10 um where the location stitch ran along two-row bands; 2-opt inside the
leaves took about 1,000 um off the nearest-neighbour order.

The first P7 run (P7a) routed with the flow as it stood and ended at -2.9 ps of hold at FF on the path from
``scan_in[8]`` through its port buffer to its chain's first flop, which sits on a leaf 20 ps later than the mean
clock arrival against which the port's input delay is set. Global routing had repaired that path to 10.0 ps, its
legalisation left 5.3 ps and the detailed route -2.9 ps; such a path has no delay of its own beyond the port buffer
to absorb it. The global route now repairs the paths from the scan inputs to 25 ps (``ROUTE_SCAN_PORT_HOLD_MARGIN_PS``
in ``flow/partition/config.mk``; ``flow/common/route.tcl``), one HB4 cell at a time in front of the chain's first
flop; the common 10 ps margin is unchanged. P7 ran from its global route again:

.. code-block:: text

   [INFO FLW-1142] scan_in[17]: hold 11.9 ps at stage10_recovery[39]$_DFF_P_/SI, against 25.0 ps: one hold cell
   [INFO FLW-1142] scan_in[13]: hold 22.3 ps at stage12_meter[54]$_DFFE_PP_/SI, against 25.0 ps: one hold cell
   [INFO FLW-1142] scan_in[8]: hold 11.5 ps at u_contexts.g_context[2].entry[16]$_DFF_P_/SI, against 25.0 ps: one hold cell
   [INFO FLW-1142] scan_in[1]: hold 18.4 ps at u_contexts.g_context[5].entry[47]$_DFF_P_/SI, against 25.0 ps: one hold cell
   [INFO FLW-1142] scan_in[0]: hold 20.4 ps at stage11[49]$_DFF_P_/SI, against 25.0 ps: one hold cell
   [INFO FLW-1143] scan input paths: 5 hold cells to the margin of 25 ps

The flow's own reports at each stage (``4_hold.rpt``, ``5_hold.rpt``, ``6_hold.rpt`` and the slack reports), P7
against release 1.1's clean build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold cells, release 1.1
     - Hold cells, P7
     - Setup at SS / hold at FF, release 1.1
     - Setup at SS / hold at FF, P7
   * - tree
     - 1,995, 5.57% (scan inputs 1,878)
     - 281, 0.82% (scan inputs 166)
     - +1.3 / +4.1 ps
     - +1.3 / +4.1 ps
   * - global route
     - 2,048, 5.71% (scan inputs 1,922)
     - 312, 0.91% (scan inputs 187)
     - +0.7 / +10.0 ps
     - +0.3 / +10.0 ps
   * - routed, last stage
     - 2,048, 5.71%
     - 312, 0.91% of 3,482.6 um2
     - +11.7 / +0.6 ps
     - +5.2 / +4.5 ps

The hold cells by class on the final database (``scripts/scan_leaves.tcl``, as in ``scan_leaves_1_1.rst``):

.. code-block:: text

   chains: 19, 3884 Q to SI links between flops, 311 of them join flops of different leaves (8.0%)
   hold cells: 312, 31.8 um2; by class: q_to_si 182, port_to_si 19, other_si 0, input_port 104,
     from_partition 0, to_partition 0, output_port 0, top 7

Release 1.1: q_to_si 1,922, port_to_si 13, input_port 103, top 10. The Q to SI class falls by 90.5%; the cells on
the scan ports' paths, which the restitch does not change but the new port margin does, are 19 against 13.

The macros' clock lead, set by the last stage's flavour swaps (line FLW-0979) and read by ``make partition-clock``
(one corner a session):

.. code-block:: text

   [INFO FLW-0979] macro lead: 7 branch buffers to RVT; lead of the late means 45.3 to 32.9 ps at the slow corner
     and 19.0 to 15.2 ps at the fast one; least macro input hold 13.3 to 10.2 ps at the fast corner, 0 inputs
     under 10.0 ps
   slow lead: registers' earliest against the macros' latest -23.9 ps, late means 32.9 ps, early means 23.9 ps
   slow hold: 0 macro inputs under 10 ps of slack, of 1266 (1266 constrained)
   fast lead: registers' earliest against the macros' latest -14.4 ps, late means 19.4 ps, early means 15.2 ps
   fast hold: 0 macro inputs under 10 ps of slack, of 1266 (1266 constrained)

The least macro input hold is release 1.1's, 10.2 ps at FF, with no input under the 10 ps margin and no hold cell
on a macro input, but the lead between late means is 32.9 ps against release 1.1's 29.0 ps: the swaps stop where one
more would take a macro input under the margin, and that point now comes 3.9 ps higher (the binding input is
``g_state_word[1].g_half[0]``'s ``wdata_in[48]`` at FF, launched 0.8 ps before the macro's clock). The partition's
own spread at SS, earliest macro to latest register, is 63.9 ps against 54.3 ps.

Placed cells: 22,603 a partition (release 1.1: 24,335), standard-cell area 3,482.6 um2 (3,659.2), SLVT 12.0% of
cells (11.2%), utilization 52.1% (53.2%), 0 router markers.

3. C8: the top from placement on P7's views
-------------------------------------------

Commit efbe4b4 (the flow of 077e824). ``cluster-place`` to ``views``, then the top's two whole runs with
``--record`` one after the other and the parts of ``make checks`` one by one (``four-state``, both scan simulations,
``checks-partition``, ``checks-cluster``, ``stagger-routed``, ``flat-timing``, ``ir-table``), all exit 0. Stage times:
place 560 s, IR early 348 s, tree 864 s, global route 947 s, route 3,298 s, repair stage 1,332 s, last stage 544 s,
views 715 s; ``tfp_cluster`` 2,497 s and ``tfp_cluster_shift`` 2,650 s.

The restitch (``release_1_2/cluster_restitch.rpt``): joins between leaves 2,228 to 341 over the 18 top chains
(155 with the capture later), worst lag 14.2 ps at FF, the one APB-to-core join listed apart (two clocks in
``func``), 96 resizer buffers removed, scan path 14,983 to 17,912 um by location.

.. code-block:: text

   SIGNOFF PASS tfp_cluster: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS tfp_cluster_shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold_buffers_top: 740 hold buffers, 75.5 of 4486.2 um2 of cells, 1.68%, limit under 8%, 48 delay line stages not counted
   PASS hold_buffers_cluster: 3236 hold buffers, 330.3 of 32347.3 um2 of cells, 1.02%, limit under 8%, 48 delay line stages not counted
   PASS slvt_top: 7520 of 28523 cells SLVT, 26.36%, limit 32%
   PASS slvt_cluster: 29280 of 209347 cells SLVT, 13.99%, limit 32%
   PASS chains: 170 chains of 204 to 212 flops, 3.92% apart, limits 600 and 5%
   HOLD all 740 cells, 75.5 um2: si 119 input_port 275 from_partition 1 to_partition 0 output_port 0 top 345

Against release 1.1: the top's hold cells 1,677 to 740 (3.75% to 1.68%), its Q to SI cells 1,062 to 119 (-88.8%),
both levels 5.45% to 1.02%; placed cells over both levels 224,100 to 209,347 (8 x 22,603 + 28,523; -14,753); top
sign-off setup ``func`` +68.3 ps at SS (+51.4), hold +6.8 ps at FF (+5.0); power 324.62 mW in ``func`` (324.64) and
145.62 mW in ``shift`` (146.12); the top's cell area 4,058.5 um2 in sign-off, wire length 639,640 um. Each scan
port's ``shift`` slack at SS, TT and FF against release 1.1 is in ``release_1_2/port_slack_shift.txt``: the least
setup over the ports 291.7 ps at SS (281.9), the least hold 1,141.0 ps (1,135.7); single ports lost up to 180.2 ps
(``scan_in[146]`` at SS, 1,307.5 to 1,127.3 ps), none near zero.

Flat timing (``make flat-timing``, both levels' routed netlists) passes every item, but the flat core clock skew at SS
is 91.2 ps, against release 1.1's 62.9 ps and the 80 ps bar that release 1.1 set:

.. code-block:: text

   PASS skew_fast: 65.8 ps, from 266.9 ps at u_partition_2/g_state_word[0].g_half[1].u_state.u_macro/wclk, limit 100 ps
   PASS insertion_slow: 497.4 ps at u_partition_7/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_slow: 91.2 ps, from 406.2 ps at u_partition_2/g_state_word[0].g_half[1].u_state.u_macro/wclk, limit 100 ps

The earliest pin is a partition's SRAM clock at 406.2 ps and the latest a register at 497.4 ps. The partition's own
spread rose from 54.3 to 63.9 ps (section 2: its macros' lead stops at 32.9 ps and its earliest macro pin is 8.4 ps
earlier than release 1.1's), which explains about 10 ps of the 28.3 ps; the rest lies in the partitions' clock pins at the top, read from the top's
``6_clock_structure.rpt`` (SS, FF):

.. code-block:: text

   C8                      release 1.1
   u_partition_0/clk  278.5  166.8     276.1  163.1
   u_partition_1/clk  279.6  167.9     276.4  163.4
   u_partition_2/clk  267.4  156.6     270.4  158.2
   u_partition_3/clk  274.6  163.5     270.2  158.0
   u_partition_4/clk  279.2  165.6     271.5  159.1
   u_partition_5/clk  286.4  172.5     271.1  158.8
   u_partition_6/clk  284.1  169.7     271.6  159.2
   u_partition_7/clk  291.3  176.7     271.9  159.5

The pins spread over 23.9 ps at SS against 6.2 ps: columns 2 and 3 (partitions 4 to 7) come 8 to 19 ps later than
release 1.1's, and partition 2 3 ps earlier, so the latest register (in ``u_partition_7``) and the earliest SRAM
(in ``u_partition_2``) sit at the two ends. Section 4 reads the cause and mends it.

4. C9 to C11: the partitions' clock pins on the routed top
----------------------------------------------------------

The cause, read on C8's databases (``6_1_fill.odb`` and ``5_1_grt.odb``, wire length by layer of each clock
structure net, against release 1.1's): every column net, from the column buffer at the column point to its two
partitions' ``clk`` pins 55 um above and below, ran on M5 in release 1.1 (111.0 um of M5 each), but on C8 on M3 for
half or all of its length (column 0: 107.3 um of M3; columns 1 to 3: 52 to 55 um of M3 and the rest on M5). The
global route put them there (their guides on M3 already). The global router holds a clock net to the clock layers
(``set_routing_layers -clock M5-M7`` in ``flow/cluster/grt.tcl``) only where none of its loads is a register clock
pin (OpenROAD's ``isNonLeafClock``), and the partition view's ``clk`` is one, since the timing model's arcs are
clocked by it; so the column nets had the signal layers, and release 1.1 found M5 by the router's choice alone.
The two pins of one column then differed by up to 7.2 ps (partitions 2 and 3), and the east columns came late.

C9 (commit 47aed1b): the top from its tree stage on C8's placement. The branch's last stage becomes a pin buffer
beside each partition's ``clk`` pin (``clkbuf_pin_N``, about a micron away), so that the run across the spine
belongs to the branch end's net, whose loads are all buffers; the stage count from the root to the pins is
unchanged. Tree stage: the partitions' pins 341.7 to 344.4 ps at SS, 63 quarter delay cells (C8: 151), flat skew at
SS 71.8 ps (``make flat-timing-stage FLAT_STAGE=cts``; C8: 67.4). Routed, every branch end crosses the spine on M5
(108.5 to 122.2 um of M5 a net). Routed (``6_clock_structure.rpt``, SS, FF):

.. code-block:: text

   u_partition_0/clk  273.3  160.4      u_partition_4/clk  282.2  167.4
   u_partition_1/clk  273.5  160.5      u_partition_5/clk  282.4  167.5
   u_partition_2/clk  273.7  160.7      u_partition_6/clk  293.4  176.7
   u_partition_3/clk  273.7  160.7      u_partition_7/clk  289.6  173.5

The two pins of each column now match (0.2 ps; column 3, 3.8 ps), but column 2 comes 9 ps and column 3 18 ps after
columns 0 and 1. Read on the routed database: group 3's two branch nets left their lane, ``clkbuf_branch_3_1``'s by
18 um north over 80 um and ``clkbuf_branch_3_2``'s by 14 um south (their global-route guides already so, though
the routed M6 is nearly empty there: at most 2 wires a micron of height cross x = 460 and 540 um between y = 160
and 180 um), and column 2's
branch, routed as straight as column 1's, is still 3.5 ps slower to its branch end and 5 ps slower to its pins,
which the denser east spine's neighbours explain. The tree stage cannot foresee either, so the groups are matched
once routed. C9 stopped after its last stage; its views and sign-off runs did not run.

C10 (commit 8629dc4): C9's route, with a new step at the head of the repair stage,
``flow/cluster/column_balance.tcl``: with the routes' extracted parasitics it slows each earlier group's cells from
SLVT to LVT or RVT, a step at a time, until the mean of its two partition pins is within 1.5 ps of the latest
group's at SS; only masters change, so the wires and their parasitics stand. C10 slowed the root and branch buffers
(8 swaps, pins within 1.3 ps at SS and 9.0 ps at FF), which moved each group's quarter with its partitions. The
repair stage then failed its check (FLW-0982): ``func`` hold -4.3 ps at FF from ``time_base[36]`` into group 0's
``u_ingress``, and setup -17.8 ps at SS where a hold cell that the ``capture`` session put on ``desc_valid`` met
``u_ingress/u_frame``'s clock gate. The ports' budgets are set at the mean register arrival, so moving a group's
own registers against it costs the port paths.

C11 (commit e4d572b): C9's route again, the pin buffers first (both of a group together), the shared cells only if
still short. ``5_column_balance.rpt``:

.. code-block:: text

   target: the latest group's partition pins, 291.5 ps at SS (late); tolerance 1.5 ps
   group 0: clkbuf_pin_0 and clkbuf_pin_1 to BUFx12f_ASAP7_75t_L, pins 273.4 to 280.8 ps at SS
   group 0: clkbuf_pin_0 and clkbuf_pin_1 to BUFx12f_ASAP7_75t_R, pins 280.8 to 294.3 ps at SS
   group 1: clkbuf_pin_2 and clkbuf_pin_3 to BUFx12f_ASAP7_75t_L, pins 273.7 to 281.0 ps at SS
   group 1: clkbuf_pin_2 and clkbuf_pin_3 to BUFx12f_ASAP7_75t_R, pins 281.0 to 294.0 ps at SS
   group 2: clkbuf_pin_4 and clkbuf_pin_5 to BUFx12f_ASAP7_75t_L, pins 282.3 to 290.1 ps at SS
   group means of the partition pins: 10 swaps, spread 4.2 ps at SS and 6.7 ps at FF

The repair stage passed in every mode (its check: ``func`` setup +90.3 ps at SS, hold +5.3 ps at FF; ``capture``
hold +6.3 ps, ``shift`` +9.1 ps). The routed top's pins (``6_clock_structure.rpt``, SS, FF):

.. code-block:: text

   u_partition_0/clk  294.2  168.3      u_partition_4/clk  290.0  170.0
   u_partition_1/clk  294.4  168.5      u_partition_5/clk  290.3  170.0
   u_partition_2/clk  294.1  168.4      u_partition_6/clk  293.4  176.7
   u_partition_3/clk  294.0  168.3      u_partition_7/clk  289.6  173.5

The pins spread over 4.8 ps at SS (release 1.1: 6.2; C8: 23.9) and 8.4 ps at FF (5.4; 20.1). The top's quarter
registers did not move (group 0 433.8 to 472.9 ps at SS, group 3 464.2 to 487.0 ps).
C11 then ran the last stage, the views, the top's two whole runs with ``--record`` one after the other, and the
parts of ``make checks`` one by one (``four-state``, both scan simulations, ``checks-partition``,
``checks-cluster``, ``stagger-routed``, ``flat-timing``, ``ir-table``), each exit 0. Stage times: repair stage
1,730 s, last stage 599 s, views 802 s; ``tfp_cluster`` 2,969 s, ``tfp_cluster_shift`` 3,038 s; flat timing
1,399 s.

.. code-block:: text

   SIGNOFF PASS tfp_cluster: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS tfp_cluster_shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold_buffers_top: 595 hold buffers, 60.7 of 4459.9 um2 of cells, 1.36%, limit under 8%, 48 delay line stages not counted
   PASS hold_buffers_cluster: 3091 hold buffers, 315.5 of 32321.0 um2 of cells, 0.98%, limit under 8%, 48 delay line stages not counted
   PASS slvt_top: 7517 of 28275 cells SLVT, 26.59%, limit 32%
   PASS slvt_cluster: 29277 of 209099 cells SLVT, 14.00%, limit 32%
   PASS insertion_slow: 491.0 ps at u_partition_1/u_contexts.g_context[11].entry[87]$_SDFF_PP0_/CLK, limit 595 ps, over 35041 sinks (31400 inside partitions, 95 on other clocks left out)
   PASS skew_slow: 68.9 ps, from 422.0 ps at u_partition_7/g_state_word[0].g_half[1].u_state.u_macro/wclk, limit 100 ps
   PASS skew_fast: 60.3 ps, from 276.9 ps at u_partition_0/g_state_word[0].g_half[1].u_state.u_macro/wclk, limit 100 ps
   hold cells: 595, 60.7 um2; by class: q_to_si 78, port_to_si 0, other_si 0, input_port 138, from_partition 1,
     to_partition 0, output_port 0, top 378

The flat core clock skew at SS is 68.9 ps, under release 1.1's 80 ps bar (release 1.1: 62.9 ps; C8: 91.2 ps). The
earliest pin is a partition's SRAM clock at 422.0 ps and the latest a partition register at 491.0 ps; the
partition's own spread (63.9 ps against release 1.1's 54.3, section 2) is most of it. At FF the skew is 60.3 ps
(release 1.1: 43.9; C8: 65.8), since the flavour swaps that match the groups at SS scale less at FF (the pins 8.4 ps
apart there). The top's sign-off setup in ``func`` is +76.0 ps at SS (C8: +68.3; release 1.1: +51.4) and hold
+5.3 ps at FF; flat ``func`` setup +19.8 ps at SS inside a partition, flat hold +5.3 ps (``func``), +8.4 ps
(``capture``), +9.0 ps (``shift``) at FF. The restitch at C9's tree stage (``release_1_2/cluster_restitch.rpt``): joins
2,228 to 341, 151 with the capture later, worst lag 17.6 ps at FF, scan path 17,935 um by location. The top's hold
cells are 595 (C8: 740; release 1.1: 1,677), its Q to SI cells 78 (-92.7% against release 1.1), its placed cells
28,275 (C8: 28,523), so 209,099 over both levels. Stagger gaps at least 522.5 ps at SS and 578.0 ps at FF; the
tester bands' least spare 81.5 ps (group 3 at SS); each scan port's ``shift`` slack against release 1.1 in
``release_1_2/port_slack_shift.txt`` (least setup 264.9 ps at SS against 281.9, largest loss on one port 181.8 ps,
none near zero). ``doc/scan_chains.rst``, regenerated from C11's ``5_1_grt.odb``, is unchanged. The comparison of
every target with release 1.1 is ``release_1_2.rst``.

``column_balance.tcl`` stops with FLW-1151 when a group's partition pins have no arrival. ``make
cluster-balance-damage`` (``scripts/column_balance_damage.tcl``) takes ``u_partition_0``'s ``clk`` off its pin
buffer's net in a copy of C11's routed database and runs the balance on it, which must stop with that error
(``release_1_2/balance_damage.rpt``):

.. code-block:: text

   damage: u_partition_0/clk taken off clkbuf_pin_0_out
   [ERROR FLW-1151] column balance: no arrival at both partition clock pins of group 0

Not run on C11: ``make checks`` as one command, and the clean release build.
