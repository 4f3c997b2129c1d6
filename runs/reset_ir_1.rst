Handshake reset, STATUS count, bump array and macro power (P8, C12, C13)
========================================================================

Two RTL defects and two sign-off items that were weaker than the requirements are mended here, and both levels are
laid out once more on the mended design: the partition P8 and the tops C12 and C13, each judged by whole
``--record`` runs of its configurations, which renewed ``runs/signoff.csv``. The starting point is the release 1.2 development
build (P7, C11, commit ee15fdd, ``release_1_2.rst``); release 1.1 (commit b9d760b) stays the release.

1. Causes and fixes
-------------------

Core reset at the handshake ports (commit f81ca1b)
   Every handshake output was a register with a synchronous reset, so when ``rst_n`` fell between two edges,
   ``desc_ready`` and ``verdict_valid`` (and a partition's ``dispatch_ready``, ``mgmt_request_ready``,
   ``result_valid`` and ``mgmt_response_valid``) were still 1 at the next edge. Each is now its register ANDed with
   the unit's core reset, which the top's synchronizer asserts at once. The units' own logic keeps using the
   registers.

STATUS frames in flight (commit f81ca1b)
   The ingress count subtracts ``verdict_pulse``, registered one edge after the verdict handshake, so with a
   descriptor taken and a verdict handed over at every edge ``STATUS`` [13:8] read one frame too many.
   ``tfp_management`` now returns the count less ``verdict_pulse``; admission to 32 frames keeps the ingress count.

Bump array (commit 10f576c)
   The bump script stepped columns and rows by 25 um, so a VDD bump stood 35.4 um from its nearest VSS bump, and
   the top's IR rested on 98 VDD and 78 VSS bumps. The bumps are now one array at 50 um, 14 columns by 7 rows on
   the 673.328 x 336.664 um die, columns alternating between the rails (49 bumps a rail), with a rail's four M9
   straps under each of its columns. The script stops when two bumps stand closer than the pitch
   (``reset_ir_1/bump_spacing.txt``: the old pattern gives 35.4 um, the new 50.0 um, a damaged copy stops).

Macro power (commit bb6ddf7)
   The partition's base configuration set no macro power, so ``func`` took the kit's views as they are, and
   ``signoff`` adds ``macro_mw`` to an instance's own figure, so the 0.2 mW of ``shift`` came on top of the views'
   clock-pin power. One sta session on the three views gives 2.42 mW for each clock pin at 900 MHz and 0.129 mW
   of leakage a macro (``reset_ir_1/macro_view_power.txt``). The partition's configurations now read run-time copies
   of the views without internal power and leakage (``scripts/macro_power_lib.py``, ``make macro-libs``) and add
   3, 3 and 2.5 mW in ``func`` and 0.2 mW in ``shift``. The shared settings moved to
   ``signoff/tfp_partition_common.toml``, which both variants include beside the locked limits, since included
   files cannot override each other.

2. Tests that failed before the fixes
-------------------------------------

``reset_ir_1/tests_before.txt`` holds the lines. On the RTL of commit 385665a:

- the locked testbench, which checks before each rising edge of ``clk`` that ``desc_ready`` and ``verdict_valid``
  are 0 while ``rst_n`` is 0, fails ``table``, ``resets`` and ``shift`` ("desc_ready 1, verdict_valid 1 at a clock
  edge while rst_n is low");
- the assertion added to ``tfp_partition`` (none of its four handshake outputs is 1 at an edge while ``rst_n`` is
  0), run with the old bench, fails the same three runs;
- the new bench run ``status`` reads ``STATUS`` eight times while a descriptor is taken and a verdict handed over at
  every edge; it fails with 0x00000f01 against the model's 0x00000e01 (15 frames against 14).

With the fixes all eleven bench runs pass at both levels (P8's and C12's whole runs, ``bench``).

3. The partition, P8
--------------------

The first partition on the new RTL (P8a, commit bb6ddf7) passed every check of ``tfp_partition`` but one: its
outline, sized from the netlist, came out one row lower (153.900 x 102.600 um, 15,790 um2) and failed the locked goal
``die_area_um2`` (15,800 to 15,880). Its netlist has 22,368 cells against P7's 22,621; the cause of the smaller
netlist was not looked into. Commit adcdb8c sets the outline to the one frozen with the RTL, 154.332 x 102.870 um,
and reports the netlist's sizing beside it. P8 was then built from synthesis to GDS (42 minutes) with its views
(2 minutes). The build folder was lost between sessions, and P8 was built again from the same commits (75 minutes
to GDS beside other work, views 3 minutes); its whole runs gave the same figures in every digit that the table below gives.

The reset now runs through the partition into the handshake outputs, so ``rst_n`` has a budget of 25% (commit
b033d2f): 1,111 ps less 25% and the outputs' 60% and 33.3 ps of uncertainty leaves about 130 ps inside. At global
route the path ``rst_n`` to ``result_valid`` had +1.2 ps; it passes in the whole runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - P7 (release 1.2 development)
     - P8
   * - setup at SS, every mode
     - +6.9 ps
     - +4.3 ps (``func``)
   * - hold at FF, every mode
     - +4.5 ps
     - +7.0 ps
   * - power ``func`` (macros)
     - 39.9 mW (the views' own)
     - 25.9 mW (21.0 mW)
   * - power ``shift`` (macros)
     - 17.2 mW (0.2 mW each on top of the views' own)
     - 6.72 mW (1.6 mW)
   * - IR ``func`` VDD / VSS
     - 0.345% / 0.347%
     - 0.224% / 0.249% (limit 0.4%)
   * - IR ``shift`` VDD / VSS
     - 0.116% / 0.117%
     - 0.066% / 0.081%
   * - cell area
     - 3,419.9 um2
     - 3,407.4 um2
   * - synthesized cells
     - 22,621
     - 22,368

Both runs, ``tfp_partition`` and ``tfp_partition_shift``, give SIGNOFF PASS (28 passed each, lock compared).
The worst ``func`` drop is now at the macro clock trunk (``clkbuf_macro_trunk``), not at a state memory, because
each two-clock memory draws 2.5 mW where its view gave about 5 mW.

    PASS  ir           2 of 2 items passed
    ir drop/VDD: 0.22371 % (at most 0.4), 1.57 mV at clkbuf_macro_trunk (67.122, 95.31)
    ir drop/VSS: 0.249 % (at most 0.4), 1.74 mV at clkbuf_macro_trunk (67.122, 95.04)
    power total: 25.9 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS tfp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfp_partition_shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. The top, C12
---------------

C12 is the top on P8's views at commit a2b799f, built in the same session as P8. Its stages took: placement
14 minutes, early IR 7, clock tree 10, global route with the repairs of every mode 20, detailed route 55 (3,278 s),
the repair stage on the routed top 31 (1,863 s), the last stage 8 and the views 13.

The early IR, with each partition drawing P8's 25.9 mW, read 1.33% (VDD) and 1.34% (VSS) at the partitions' pins
and 0.61% and 0.55% at the top's own cells.

The global route's judgement failed in ``capture``: hold -3.3 ps (limit 18 ps) from ``verdict_ready`` to
``u_reorder/verdict_pulse``. ``verdict_ready`` now also reaches the verdict registers' enables through the reset's
AND gate, and the capture clock of the verdict registers' group arrives about 113 ps after the port's reference,
so capture's hold repair put its delay on the port's shared paths, which func's setup repair then had to win back:
-11.9 ps with the cells on the port's own net, -3.3 ps with them behind the input buffer (commit a2b799f). The
detailed route was started by hand from that database to see what the rest of the flow gives. The repair stage
on the routed top then repaired capture's hold (check: func setup +6.8 ps at SS, hold +5.9 ps at FF; capture hold
+5.0 ps; shift hold +30.4 ps; the column balance made 12 swaps and left the pins within 3.2 ps at SS and 12.6 ps at
FF).

The whole ``--record`` run of ``tfp_cluster`` on C12 failed one check, ``slack``: setup in ``func`` at SS -13.8 ps,
36 of 9,306 endpoints, -0.269 ns in total, all from ``verdict_ready`` to ``u_reorder/verdict_data[*]``. The worst
path runs from the port through a 155.8 ps HB4xp67 hold cell on the port's own net (the repair stage's, which kept
no port net free), the input buffer, four capture hold buffers, and four gates of the verdict register's load
select. The repair stage's own timing had read +6.8 ps on these paths, 20.6 ps better than sign-off. The other
checks of that run that had ended passed, among them ``ir``, ``power``, ``bench`` (16 of 16), ``lvs`` and
``clocks``. The machine's build folder was lost with the session before ``tfp_cluster_shift`` and ``make checks``
had run on C12, and C12's databases are gone; its figures here are from its logs as read during the session.

5. The top, C13
---------------

C13 is the top on P8's views at commit e745e3b, built from synthesis in one run beside P8's sign-off runs. Two
changes of the flow (commit e745e3b) mend C12's miss at its cause:

- In the flow's ``capture`` sessions (global-route repair and the repair stage on the routed top) each core-clock
  port that ``func`` constrains gets the setup delay that leaves ``func``'s time inside (for ``verdict_ready``
  3,362.3 ps of 4,000, so 517.7 ps inside as in ``func``), read from the two SDC files by
  ``flow/cluster/func_budgets.tcl``. The sign-off SDC files are unchanged.
- Every hold repair keeps setup at a margin: 10 ps at global route, 25 ps on the routed top, where C12's repair
  stage read 20.6 ps better than sign-off.

Hold repair never spends setup below its margin, so capture's delay now goes where ``func`` can pay for it. The
capture session's own setup then reads -1.8 ns at SS (a path whose two ends both carry ``func``'s budget, which the
repair then leaves as it is; the path was not looked into); capture's hold is judged with capture's own constraints
at every check.

Stages (wall time, beside other runs): synthesis to placement 31 minutes, early IR 14, clock tree 12, global route with the
repairs of every mode 24, detailed route 96, repair stage 51, then the last stage.

.. list-table::
   :header-rows: 1

   * - Check
     - C12
     - C13
   * - global route, ``capture`` hold at FF (limit 18 ps)
     - -3.3 ps (failed)
     - +19.0 ps
   * - global route, ``func`` setup at SS / hold at FF
     - --
     - +14.7 ps / +7.1 ps (19.1 ps off the scan paths)
   * - hold cells at global route
     - --
     - 696, 71.0 um2, 1.58% of the top's cell area
   * - repair stage: cells added in ``func``, ``capture``, ``shift``
     - --
     - 2, 1, 0
   * - repair stage check, ``func`` setup SS / hold FF
     - +6.8 ps / +5.9 ps
     - +63.1 ps / +5.6 ps
   * - repair stage check, ``capture`` hold FF, ``shift`` hold FF
     - +5.0 ps, +30.4 ps
     - +8.1 ps, +9.9 ps
   * - column balance
     - 12 swaps, pins within 3.2 ps SS, 12.6 ps FF
     - 7 swaps, group means within 4.0 ps SS, 4.9 ps FF

The early IR, with each partition drawing P8's 25.9 mW, read 1.33% (VDD) and 1.34% (VSS) at the partitions' pins
and 0.61% and 0.55% at the top's own cells, as on C12.

The last stage (22 minutes) ended with 0 router markers, setup +63.1 ps at SS and hold +5.6 ps at FF on the final
database (``6_slack.rpt``), and 747 hold buffers at the top. The stages' report lines are in
``reset_ir_1/c13_stages.txt``.

6. C13's sign-off
-----------------

``tfp_cluster``, whole ``--record`` run (renewing the top's ``func`` rows of ``runs/signoff.csv``): **SIGNOFF PASS,
30 passed**. Setup +63.1 ps at SS (C12: -13.8 ps), hold +5.6 ps at FF in ``func``, +14.6 ps in ``capture``; bench 16
of 16; ``ir`` 1.33% (VDD) and 1.39% (VSS) with the eight partitions at 25.9 mW each (207.2 mW of the top's 212.6 mW);
``drc`` passed after 6,673 s of the run's 1 h 52 min, beside other runs. Lines in ``reset_ir_1/c13_signoff.txt``.
Over both levels at 1.25 times the load the drop is (0.224 + 1.328) x 1.25 = 1.940% (VDD) and (0.249 + 1.395) x
1.25 = 2.055% (VSS), under the specification's 3%.

The parts of ``make checks`` that do not need the shift runs ran beside it and passed: ``four-state``, the scan
simulation of both levels (19 and 170 chains, 0 bits differ), ``checks-partition``, ``checks-cluster`` (hold
buffers 1.01% in the partition, 1.59% at the top, 1.09% over both levels), ``flat-timing`` (``func`` setup +17.8 ps
at SS, hold +5.6 ps at FF; skew 66.8 ps at SS and 59.3 ps at FF, bar 80; insertion 488.1 ps at SS; ``capture`` hold
+9.1 ps at FF; ``shift`` hold +30.3 ps at SS) and ``stagger-routed``.

``tfp_cluster_shift``, whole ``--record`` run on the same databases, beside bench simulations of four threads
(renewing the top's ``shift`` rows of ``runs/signoff.csv``): **SIGNOFF PASS, 29 passed**, in 1 h 40 min, with
``drc`` the last check to pass, at 6,007 s. The top draws 62.0 mW in ``shift``, 53.8 mW of it in the eight
partitions at 6.72 mW each (C11, the last top before these fixes: 145.6 mW, with the views' own macro power), and
its ``ir`` reads 0.345% (VDD) and 0.363% (VSS). Lines in ``reset_ir_1/c13_shift_signoff.txt``.

With all four reports in place, ``make ir-doc IR_RUN="P8 and C13, commit e745e3b, whole --record runs"`` printed
``ir_table: PASS`` and wrote the table of "Chaiya-TFP static IR drop" and the two maps of the top's VDD:

.. list-table::
   :header-rows: 1

   * - Mode
     - Rail
     - Partition + top
     - At 1.25 times the load (func)
     - Release 1.1
   * - func
     - VDD
     - 0.224% + 1.328%
     - 1.940%
     - 1.952%
   * - func
     - VSS
     - 0.249% + 1.395%
     - 2.055%
     - 1.946%
   * - shift
     - VDD
     - 0.066% + 0.345%
     - 0.412% (at the load)
     - 0.642%
   * - shift
     - VSS
     - 0.081% + 0.363%
     - 0.445% (at the load)
     - 0.641%

The design is thereby signed off in all four configurations on P8 and C13, and every part of ``make checks`` has
passed on these databases (the parts other than ``ir-table`` beside ``tfp_cluster``'s run, ``ir-table`` after this
one).

7. Surviving mutants
--------------------

The mended RTL changed the mutants that sign-off draws, so C13's whole runs left survivors other than those of the
function record: four at the top and three in the partition. A new bench run, ``saturation`` (commit b96f00e,
``+pclk_ns=2.7``, 6,192 descriptors in about 7,400 cycles), keeps one partition full with one stream and checks two
rules of the specification, section Thread contexts and the issue rule. A management request that finds only the
context that dispatch needs waits 16 cycles for it, so ``desc_ready`` holds for 16 cycles after ``psel`` rises. A
sweep visit in a full partition takes the last context within 4,096 cycles of the one before, so a saturating burst
loses at least one cycle in that time. Each of the two mutants that it kills was applied by hand in a scratch copy
of the RTL, and the new run failed on it while the other eleven passed (``reset_ir_1/mutants.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, C13 run
     - With ``saturation``
     - Control logic, C13 run
     - With ``saturation``
   * - cluster
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20 (96 killed)
   * - partition
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 20 of 20 (107 killed)

The runs with ``saturation`` are ``signoff run --only lock,design,bench,coverage,mutants`` at each level on the same
RTL and draw; all twelve bench runs pass at both levels, and coverage is unchanged (99.6% of lines and 99.1% of
branches at the top). The five survivors left change nothing that the documents fix at the ports:

* cluster 1 (``mgmt_ready_choice[1]`` stuck at 1) raises a partition's ``mgmt_request_ready`` only while no request
  is offered, which is no transfer, since the top keeps one access outstanding at a time.
* cluster 10 (the tag's restart in ``tfp_apb_target``) changes a tag that no port shows. The core returns the tag
  that it was given, and no acknowledge of an old request can meet a new one, since a request waits for the old
  acknowledge to fall and every access after a core reset waits out the memory clear.
* cluster 98 (the identification read held on) reads the identification memory on every issue. Reads do not
  change it, and its one write falls in the cycle after a management issue, when nothing issues.
* partition 0 (a term of ``stamp_select_early`` stuck at 1) only reaches items that do not read, whose meter
  update is already disabled, so it is redundant logic.
* partition 29 (the busy term of a context's ``mgmt_ready`` stuck at 1) raises ``mgmt_request_ready`` while no
  request is offered and, with exactly two contexts free, can delay a pending visit by a cycle. The interface fixes
  visits only by their bounds, so no bench run can be aimed at that cycle.

These stay as a weakness of the bench. They were judged by reading the RTL against the documents, not proved.
