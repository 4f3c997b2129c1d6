Chaiya-TFP design review
========================

The plan of Chaiya-TFP was reviewed against its requirements by working concrete cases through it. Every row below is
a fault that a case showed. R1 to R13 were found in the first review and R14 to R17 in a second review of the changed
plan. R18 was found by the Murphi recovery model. Every fault has been fixed in the plan except R12. A covering run
marked planned has not been built or run yet. The sections named are those of "Chaiya-TFP specification".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Frames A, X, A' with A' a duplicate of A from the other member stream. A' reads its state on the edge of A's
       write, the bypass holds X, and A' passes as new. The old issue rule also held one stream to 300 Mpps and
       gave 17 cycles of latency.
     - high
     - Frames of one stream issue in consecutive cycles. Recovery, meter and counter words are forwarded by slot
       from every stage between the read and one cycle past the write (section Forwarding).
     - Murphi pipeline model (``pipeline`` and ``pipeline_one_set`` pass). Bench run same-stream with frames one
       to four cycles apart and one stream at one descriptor a cycle, planned.
   * - R2
     - The scan flop and clock gate keep an unconditional check on D and ENA in ``shift``. The hash-to-dispatch
       path from group 0 into group 3 fails hold by about 1.3 ns at FF, and repairing it would break ``func``.
     - high
     - The shift SDC disables those data checks with its reason and keeps the SI checks. Hold repair runs only in
       ``func`` and ``capture``.
     - Shift-mode STA at FF on the first scan netlist, with hold at a group-3 D pin before and after, planned.
   * - R3
     - Delay taps of 0.5, 1.0 and 1.5 ns at FF grow to about 1.0, 1.9 and 2.9 ns at SS, so the group-3 to
       group-0 gap falls under 0.5 ns. With one ``scan_clk`` the group-3 port registers sit 0.75 to 1.45 ns from
       the mean arrival.
     - high
     - Groups take the rising edge, the rising edge delayed by d, the falling edge and the falling edge delayed by
       d. The shift SDC creates one clock per group and times each group's scan ports against it.
     - Stagger script gaps at FF and SS with OCV, and shift-mode port timing at both corners, planned.
   * - R4
     - Every macro input needs 50 ps of hold. At about five buffers an input, 1,266 inputs take about 460 um2,
       12.6% of cell area. The outline used Liberty macro areas and was at 57.7% with LEF areas.
     - high
     - Macros are clocked 40 to 50 ps ahead of the register leaves, the HB hold cells are allowed, and the outline
       counts cells, hold buffers and LEF macro areas (section Floorplan).
     - Partition run through CTS and hold repair reporting hold-buffer area, buffers per macro input and
       utilization, planned.
   * - R5
     - The macros draw 21 mW a partition. With one source point per bump the top alone would reach about 2.5%
       before logic power, against a top share of 1.6%.
     - high
     - Each bump is a source over its pad footprint on wide M9 straps. The 3% limit is shared as 0.5% in the
       partition and 2.5% at the top (0.4% and 2.0% at the load itself).
     - Early static IR run on the top floorplan with the partitions as macro loads, planned.
   * - R6
     - A 24-bit stamp at 1 ns wraps every 16.8 ms. A 1 Mb/s stream with one frame every 20 ms sees 3.2 ms of
       elapsed time and three frames in four are red. A talker restart after just over one wrap is not reset.
     - medium
     - An idle sweep visits every stream at least four times per stamp wrap (section Idle sweep).
     - Bench run time, advancing ``time_base`` across a wrap and across a wrap plus half the reset timeout,
       checked against the reference model with full time, planned.
   * - R7
     - Keys per set are Poisson. At 2,048 streams about 19% find no way, at 1,024 about 3.7%, and at 512 all
       streams place in only about 15% of key sets.
     - medium
     - A programmable seed, a 16-entry overflow table, and the expected failures stated by load (section Stream
       identification and the hash).
     - Bench run insertion with 512, 1,024 and 2,048 random keys and five keys in one set, planned.
   * - R8
     - With contexts held until the verdict, four contexts and five distinct streams into one partition on
       consecutive cycles stall dispatch for two cycles. Random traffic then takes about 0.998 a cycle.
     - medium
     - A context is freed when its item issues, and the pipeline registers carry the item.
     - Bench run distinct-streams (five streams into one partition) and the sustained workload, both at one
       descriptor a cycle, planned.
   * - R9
     - Macro access, elapsed-time subtract, a 24 by 24 multiply and the bucket update in one cycle come to about
       1.37 ns at SS against about 1.05 ns.
     - medium
     - The read data is registered and the refill product has its own cycle. The pipeline is 14 cycles.
     - Placed timing at SS on the meter and recovery loops in the first partition run, planned.
   * - R10
     - At SS the delayed group-3 pulse is high from 2.9 to 4.9 ns after the port edge while ``scan_enable`` may
       change from 4.0 to 5.2 ns, so group 3 gets an extra edge between capture and shift.
     - medium
     - The delay line's input is gated off outside ``shift``, the stagger select has a clock-gating check, and the
       tester changes ``scan_enable`` only after ``scan_clk`` has been low for a full period.
     - Clock-gating check in the shift and capture SDCs, and load, capture and unload in the scan simulation,
       run on the routed partition and on the top's global-route netlist (K1).
   * - R11
     - A core reset during a partition write returns ``pslverr`` while the core, out of reset, still sees the
       request and later acknowledges it. The next read then completes with the old write's response.
     - medium
     - A one-bit request tag echoed by the response, a new request only after the acknowledge is seen low, a
       core-reset flag set at once on the APB side, and held address and data kept out of ``presetn``.
     - Bench run reset, with ``rst_n`` pulsed during a partition write and ``presetn`` one to three cycles after a
       request, each followed by an access in the first cycle after the reset, planned.
   * - R12
     - The cell ceilings of 54,000 and 34,000 and the size check allow three times the planned size. A catch-all
       clock uncertainty of 33 ps would also let a new 4 ns clock pass with less than 3%.
     - medium
     - No change to the ceilings. They bound synthesis at twice the plan because settings alone move the count by
       half, and the planned sizes are reported against synthesis (section Planned and measured sizes). The
       limits now name ``core_clk*``, ``apb_clk*`` and ``scan_clk*``, and the catch-all takes 0.3 ns.
     - ``signoff validate`` on both limits files (passes). Size check on the first synthesis, planned.
   * - R13
     - Both SRAMs have every pin on their west edge, so a mirrored identification SRAM on the east edge faces its
       521 pins out of the partition.
     - low
     - Only the parameter SRAM on the west edge is placed MY. The identification SRAM stays R0.
     - Floorplan check of macro orientation against pin direction, planned.
   * - R14
     - On entering shift after a capture, groups 2 and 3 switch from the low ``scan_clk`` to the high inverted
       clock, a rising edge while ``scan_enable`` is still spreading. Half the scan flops capture again or shift
       early and the response is lost. Parking ``scan_clk`` high moves the edge to the entry into capture.
     - high
     - In ``shift`` groups 2 and 3 take the inverted clock through a latch-based clock gate in
       ``tfp_clock_control`` that opens only while ``scan_clk`` is high after ``scan_enable`` rises
       (section Shift stagger).
     - Scan shift simulation on the netlist with load, capture and unload through every chain, planned.
   * - R15
     - A stream with an empty bucket and 8 us since its last update gets two 1,000-byte frames in consecutive
       cycles. Both take the elapsed time from the stored stamp, both are credited 1,000 bytes and both pass as
       green. After a long idle time two copies of one frame both see the timer expired and both pass.
     - high
     - A frame takes its meter stamp from the nearest older in-flight item of its stream. The recovery difference
       and timer test are taken against the ``R`` and stamp that the older item leaves (formed in cycle 10 for
       both values they can have, selected in cycle 11), so the younger frame sees the older one's reset and ``R``.
     - Murphi pipeline model (``pipeline`` passes). Bench run same-stream with that meter case and two copies after
       an idle time, planned.
   * - R16
     - A sweep that marks a stream idle gives its next frame a full bucket. A 1 Mb/s stream with a 64,000-byte
       burst that sends its burst and pauses 66 ms earns about 8,250 bytes but gets 64,000, and passes about
       7.8 Mb/s as committed.
     - high
     - A visit performs the normal capped refill and writes back both buckets and the stamp. A frame whose arrival
       precedes the stamp gets zero elapsed time.
     - Bench run time with that stream, checked against the reference model with full time, planned.
   * - R17
     - The partition had no current time, only the arrival times of its descriptors. If all its streams go quiet
       for a wrap and 1 us, the sweep sees no stream age and the next frame gets 1 us of elapsed time and no
       recovery reset, so a restarted talker's frames are rejected.
     - high
     - The partition port ``time_now`` is driven continuously from the top's time register and the sweep uses it.
     - Bench run idle-partition, with one partition given no traffic across a wrap and then a talker restart,
       planned.
   * - R18
     - In individual recovery every frame that reached step 4 restarted the timer, rogue frames included. A member
       stream whose numbers have left the window (a talker restart) then never resets while its frames arrive
       faster than ``reset_timeout``, and every frame is discarded as rogue until the numbers wrap back into the
       window, up to 2^16 - ``history_length`` - 1 frames.
     - high
     - The timer restarts for every frame inside the window, passed or duplicate, and not for a rogue frame
       ("Chaiya-TFP interface", Sequence recovery, step 5). Fixed in the interface, the RTL and the reference
       model.
     - Murphi recovery model configuration ``recovery_individual_fixed`` (passes). Bench case in the recovery run.

Top clock distribution
----------------------

The first routed attempt at the top (C2) missed insertion, skew and the FF stagger gaps, so its clock distribution was
redesigned as a trunk, SLVT roots and four matched branches to the column points (section Clock distribution at the
top). A review of that revision worked cases through it with the measured partition and first-tree figures. T1 to T4
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - In ``func`` the clock passes the test multiplexer (``AO22x2`` RVT, 49 ps at SS), the capture AND, the group
       multiplexer and the root buffer, about 150 ps against the 50 ps budgeted. With the partition's 219.5 ps,
       insertion would be about 618 ps against 595.
     - high
     - Every cell on the functional path from ``clk`` to the column points is SLVT, and the flow reports the
       arrival at each root, branch stage, column point and partition pin.
     - C3: the group multiplexers' outputs at 169.1 to 169.8 ps at SS at global route
       (``5_clock_structure.rpt``). Flat timing on both levels' routed netlists: insertion 485.7 ps and skew
       89.2 ps at SS, 316.0 and 55.5 ps at FF.
   * - T2
     - Seventeen delay stages, counted from the difference of two groups' first arrivals, give 1,454 ps late at SS,
       and with the NOR gate and a 100 ps spread the gaps 3 to 0 and 1 to 2 fall to 0.42 and 0.47 ns.
     - high
     - The count comes from the line's own delay, early at FF and late at SS. Measured, 15 RVT stages gave 531 ps
       early at FF (35.4 ps a stage, not the 42 ps planned) and 1,286 ps late at SS, whose ratio leaves no count,
       so the line is 24 SLVT stages: 640 ps early at FF, 1,261 ps late at SS.
     - C3: the stagger script reports the line's delay beside the gaps. On the routed top with its SPEF the
       gaps are 533.5 ps at SS and 574.0 ps at FF at least.
   * - T3
     - The shift SDC timed ``rst_n`` and ``presetn`` against the ideal ``scan_clk`` edge, while group 1's clock
       reaches the reset synchronizers about 0.95 ns later at FF. Removal slack is about -0.9 ns.
     - medium
     - First fix, wrong: in ``shift`` the reset ports were timed against ``scan_clk_group1`` at its mean register
       arrival. Its premise, that only group 1's registers see the resets in ``shift``, does not hold, since
       ``rst_n`` also reaches the partitions of groups 0, 2 and 3. Replaced by U1: both resets are static in
       ``shift`` by the tester's rule and set to 1 by case analysis, and reset timing is checked in ``func`` and
       ``capture``.
     - C3 with the first fix: setup from ``rst_n`` to ``u_partition_4/rst_n`` missed by 1.389 ns at SS. C3 with
       U1's constraints (``signoff run --only timing``): no reset path in ``shift``, recovery and removal met in
       ``capture`` (+46.4 ps removal at FF).
   * - T4
     - Each shift gate's latch output moves 16.5 ps after the falling edge at FF, against 50 ps of gating hold and
       10 ps of uncertainty, so the slack is -43.5 ps (S1). Hold repair does not run in ``shift``.
     - medium
     - Two ``HB4xp67_ASAP7_75t_R`` cells placed by the clock-structure script between each latch and its AND gate.
       The group clocks are combinational, so that the timer no longer counts this delay into their source latency.
     - C3: ``signoff`` in ``shift`` gives the gating hold of the shift gates of groups 0 and 1 +39.6 ps at FF and
       +140.3 ps at SS. The checks of groups 2 and 3 are U4.

Test modes at the top
---------------------

The routed top of revision 2 (C3) met insertion, skew and the stagger gaps, and its sign-off then failed in
``shift`` and ``capture``. A review of revision 3 worked the tester's protocol, mode changes and resets through it
with C3's figures. U1 to U7 are its findings. Constraint fixes were first run on C3's database
(``signoff run --only timing``, record "C3's test modes and the C4 rebuild"), and the netlist and layout fixes go
into the rebuilt top C4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The shift SDC disables D checks on the scan flops, but the partition's timing model keeps the setup and hold
       checks of its functional inputs (``time_now``, ``dispatch_*``, ``mgmt_request_*``), which stand for such D
       pins. Paths launched in group 1 into partitions 4 and 5 missed setup by up to 213 ps, and ``rst_n`` into
       the partitions' ``rst_n`` by 1.389 ns (236 endpoints at SS).
     - high
     - The shift SDC disables the model's checks from ``clk`` to every partition input but ``scan_in``, since the
       sign-off configuration reads one model in every mode. Both resets are static in ``shift`` by the tester's
       rule and set to 1 by case analysis. The scan simulation and the testbench's shift runs assert the rule.
     - C3 with the new constraints: setup in ``shift`` +1.678 ns at SS and +1.256 ns at FF, hold +2.4 ps at FF.
       C4 (run S1, ``signoff --only timing``): ``shift`` setup +1.033 ns at SS and +1.331 ns at FF, hold +25.7 ps
       at SS and +0.8 ps at FF. The rule's checks fail with a reset pulsed in shift (``FAIL reset_static`` in the
       scan simulation, ``reset asserted in scan shift`` in the testbench).
   * - U2
     - The scan ports were timed in 0 to 1.2 ns windows after each group's mean register arrival, which moves by
       about 0.9 ns between FF and SS for group 1, so no tester could drive them. Group 2's ports, with no top
       register, missed hold by 166 ps at SS.
     - high
     - Virtual clocks with ``scan_clk``'s waveform at the pin, one per group, and fixed drive and strobe times
       (group 0: 2.0 and 2.6 ns, group 1: 3.0 and 3.6, group 2: 0.2 and 4.8, group 3: 1.2 and 5.7), published in
       "Chaiya-TFP integration notes". The scan simulation drives and strobes at them.
     - C3: port setup +1.256 ns, output setup +1.070 ns, output hold +1.320 ns, worst over SS, TT and FF. The
       locked port budget of 0 to 30% of the period from the mean register arrival cannot hold for a tester, and
       stays listed in the sign-off's pending items.
   * - U3
     - ``func`` false-paths the scan ports, ``capture`` had the SI checks, and ``shift`` had no hold repair, so
       port and SI hold paths were checked only where nothing repaired them.
     - medium
     - The repair stage repairs hold in ``func``, ``capture`` and ``shift`` in turn, each with the routes'
       extracted parasitics and a route of the nets it touches, and then checks setup and hold in every mode.
     - Not yet covered. C4's repair stage (run S1) inserted 40 cells in ``func``, 35 in ``capture`` and 1 in
       ``shift``, but its route ended with 337 markers, so the final database is the route without them.
   * - U4
     - C3's report held no clock-gating check on the shift gates of groups 2 and 3, whose clock is the NOR
       gate's inverse.
     - medium
     - The timer infers the checks, but for groups 2 and 3 it pairs the latch opening with the gate clock's fall
       a period early, so their hold passed by a period. The SDC moves that hold check to the edge on which the
       latch opens, and the stagger script reports all four checks and fails when one is missing.
     - C3: gating hold of groups 2 and 3 +29.1 ps at FF in ``shift`` (the stagger script) and +29.1 ps in
       ``capture`` (``signoff``). The stagger script fails with one gate's check disabled. C4's routed top (run
       S1, ``make stagger-routed``): all four checks reported, gating hold 121.0 to 127.4 ps at SS and 29.0 to
       33.7 ps at FF.
   * - U5
     - ``scan_clk`` ran unbuffered about 166 um from its pin to the clock control (148.8 ps of slew at TT against
       60).
     - medium
     - A trunk of three buffers placed by the clock-structure script, beside the pin, halfway and at the root
       cells, and the flat timing script reports its slew at the shift gates and test multiplexers at SS, TT and FF.
     - C4 (run S1): ``signoff``'s clocks check passes all 25 items in every mode, and the flat timing script
       reads at most 39.5 ps of slew at TT over the 10 pins that ``scan_clk`` reaches at the clock control.
   * - U6
     - ``signoff``'s zero-delay shift test failed at ``scan_out[152]`` to ``[157]``. No flop loses or repeats a
       bit: the six chains hold 211 flops each, and ``SDFH`` has only ``QN``, so they invert, while the testbench
       accepts only a non-inverting chain.
     - medium
     - The top's chains are cut at even counts, and a chain left with an odd count ends on an inverter, so every
       top chain passes ``scan_in`` through uninverted.
     - A copy of the zero-delay simulation with C3's chains 152 to 157 made even passes. C4 (run S1):
       ``signoff``'s gate-level simulation passes all 20 of its items on the final netlist, the shift run
       included.
   * - U7
     - C3's ``capture`` hold missed by 52 ps from ``scan_in[164]`` to a top scan flop's SI pin, which keeps an
       unconditional check while ``scan_enable`` at 0 selects D.
     - low
     - The capture SDC disables the scan flops' SI data checks and the partition model's checks on ``scan_in``.
     - C3: no SI path in ``capture``; the one hold miss left there is ``time_base[36]`` into the time-base
       register (-5.5 ps at FF), which the repair stage's ``capture`` pass takes. C4 (run S1): no SI path in
       ``capture``; its one hold miss, ``desc_data[29]`` to a D pin (-2.9 ps at FF), waits for the repair stage.

Closure at the top
------------------

C4 (run S1) was routed to 0 markers and passed most of its sign-off; a review of it found four causes behind what it
still missed. V1 to V4 are its findings. Their fixes went into one rebuild of the top from placement, C5, and its
record is "C5: the top's third closure round" in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The specification's catch-all port budget of 0 to 30% of the period from the mean clock arrival bound the
       ports in ``shift`` too. The tester drives and strobes at fixed times from ``scan_clk`` at its pin, and group
       1's edge moves from about 0.9 ns (FF) to 1.8 ns (SS) after it, so no fixed time fitted; ``sdc``
       input_delay and output_delay failed in ``shift``.
     - high
     - The specification gives ``shift`` its own budget: each band of drive and strobe times, counted from the
       group's mean edge, encloses half a period after it at every corner. The shift SDC states each group's band
       from C4's measured edges with at least 100 ps to spare, groups 2 and 3 counted from the falling edge, and the
       scan simulation drives and strobes at the bands' middles.
     - C4 (``signoff --only sdc,slack``, shift configuration): every ``sdc`` item of ``shift`` passes; the ports'
       least setup margin is +332.9 ps (group 1's outputs at SS), least hold +1.121 ns.
       C5: every ``sdc`` item passes; least spare in a band 69.5 ps, the ports' least setup +267.9 ps at SS.
   * - V2
     - C4's repair stage on the routed top added 76 cells, 29 of them slew buffers up to ``BUFx24``, among locked
       neighbours; its route stopped on DRT-1231 and then ended at 337 markers, most on M2 against the rails
       around those buffers, so the final database kept the misses that the repair was for.
     - high
     - Slew is repaired with 40% of margin at placement and at the global route, and hold in all three modes at
       the global route, so the routed top needs little; the repair stage bars buffers from ``BUFx10`` up, moves no
       unchanged cell, routes only the nets that it touched, changes nothing when it finds nothing, and fails on
       markers.
     - C5: hold and slew met at the global route in every mode (worst slew at 85.7% of its limit), routed to 0
       markers; the repair stage found nothing and changed nothing, so its small-cell route was not exercised.
       The cost is hold cells: 8.23% of the top's own cell area, over its 8% (6.07% over both levels).
   * - V3
     - C4's ``capture`` hold at FF went from met at the global route to -2.9 ps after the detailed route
       (``desc_data[29]`` into ``u_ingress/u_frame/q[29]``), and ``func`` to -5.2 ps.
     - medium
     - Hold is repaired at the tree and at the global route to 24 ps, in ``capture``, ``shift`` and ``func`` in turn,
       and the detailed route starts only with at least 21 ps (C4's loss of 15.6 ps plus 5 ps) in every mode.
     - C5 at the global route: hold at FF 24.0 ps (``func``), 22.7 ps (``capture``), 24.1 ps (``shift``).
       Routed: 14.8 ps, 9.5 ps and 23.3 ps; ``signoff`` ``slack`` passes in every mode and corner.
   * - V4
     - Flat, a partition's ``result_data[0]`` register was clocked at 458.7 ps and the reorder buffer's
       ``entry_result[205]`` at 355.3 ps (SS, early), which failed setup by 8.1 ps, while the top's timing with the
       partition model passed at +7.2 ps.
     - medium
     - The top's registers had been aimed at the partition pins plus the middle of the partition's insertion
       (153 ps), which counts its early macros; the partitions' registers lie 188 ps after their pins on average.
       Every quarter head, gated ones included, is now aimed there, within -20 to +15 ps. Flat timing reports each
       path class, and runs on the tree's and the global route's databases too.
     - C5, flat at SS: partition-to-top setup +89.6 ps (C4 -8.1), top-to-partition +57.3 ps (C4 +106.2),
       worst +11.0 ps inside a partition; skew 96.4 ps, between two partitions' sinks, so not the 75 ps aimed at;
       insertion 489.1 ps.

Hold margins and the repair stage
---------------------------------

C5 (the record "C5: the top's third closure round") passed every sign-off group of both top configurations, but its
own hold cells were 8.23% of the top's cell area. W1 to W3 are the findings of a review of that round. Their fixes
went into one rebuild of the top from the tree stage, C6, whose record is "C6: the top's fourth closure round".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The tree stage repaired hold to 24 ps and put 3,713 hold cells on the top, most on the Q-to-SI paths of its
       chains, about one for each top scan flop: 3,888 hold cells, 8.23% of the top's cell area, against the
       specification's under 8% at each level, while the routed top kept 14.8, 9.5 and 23.3 ps of hold at FF in
       ``func``, ``capture`` and ``shift``.
     - high
     - The tree stage and the global route's own session repair hold only to the SDC's uncertainty; each mode is
       repaired at the global route to C5's loss in that mode plus 5 ps (``func`` 15, ``capture`` 18, ``shift``
       6 ps), and judged there against it; scan paths take ``shift``'s margin in every mode that times them. The
       registers behind the top's clock gates are unclocked in the flow's ``shift`` session (OpenSTA passes no clock
       through a gate with SE at 1), so their scan paths are repaired in ``func``, to ``shift``'s margin.
     - C6: 1,377 hold cells, 3.09% of the top's cell area (final-database check ``hold_buffers_top``), 5.36% over
       both levels; ``signoff`` ``slack`` at FF in every mode: +5.1 ps (``func``, a scan path), +7.2 ps (``capture``), +5.1 ps (``shift``) in the whole runs of ``tfp_cluster`` and ``tfp_cluster_shift``, both SIGNOFF PASS.
   * - W2
     - C5's flat skew at SS was 96.4 ps against 100 ps, from a partition's SRAM clock pin to a partition register;
       the partition's own spread is 74 ps and the columns' pins differ by 17 ps.
     - medium
     - A rebuild of the top is judged by flat timing at the tree stage and stopped above 95 ps
       (``FLAT_SKEW_STOP_PS``); balancing the partition's macro clocks with its registers is work after release 1.0.
     - C6: 81.0 ps at SS at the tree stage (placement parasitics), 94.4 ps flat on the final databases (64.6 ps at
       FF), again between two partitions' sinks. The stop at the tree stage does not bound the routed figure, which
       came out 13.4 ps higher.
   * - W3
     - The repair stage's route had never run on a repair.
     - medium
     - Run once on a copy of C5's routed top, it showed two defects. Read back from disk, the router held the
       tree's routed wires to the tree builder's non-default rule (double spacing) against the M2 rails and kept
       292 markers (on the routed partition with nothing changed, 40, all tree nets; none with the rule taken off).
       And the incremental global route left some of the nets without wires without guides (12 of 30 there, 2 of
       14 on C6), which the detailed route then left open while it reported 0 markers. The stage now takes the rule
       off before the route, gives the open nets the stock global route, and fails on a net left without guides or
       wires.
     - The repair stage on C6 (commit 84a1bba): 7 cells, all 14 nets routed, 47 markers after the first pass, 0
       after the second, no open net on the final database (``signoff`` ``routing``, ``lvs`` and ``parasitics``:
       pass in both whole runs of the top; the first whole run on the stage's first version had failed all three on two open nets). On a copy of C5 at a 20 ps margin: 15 cells, all 30 nets routed, 0 markers, and its check then
       failed on ``func`` setup (-57.2 ps) through a hold cell on an input port's path, which stays a listed weakness.

Release 1.0
-----------

C6 passed every sign-off group of both top configurations and every check of the project's own. X1 to X4 are the
findings of a review of C6 and its flow's settings, before the release build (record "Release 1.0: the clean
build").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - From the global to the detailed route C6 lost more hold than its margins allowed for, and the repair stage
       cannot always take it: on a copy of C5, a 20 ps repair put a ``capture`` hold cell on ``desc_valid``'s path,
       43 um from its input buffer, which cost ``func`` setup -57.2 ps once routed, and the stage failed its check.
       Which path C6's repair took was not recorded.
     - medium
     - The routed database's timing before the repair stage is reported on its own, each mode alone on the routed
       database that the stage keeps (``make cluster-pre-repair-hold``, ``scripts/pre_repair_hold.tcl``). Placing a
       hold cell on an input port's path next to the register or the input buffer, or a ``func`` setup check before
       a cell is kept, is not in the flow: the release build did not need it, so it stays open.
     - Release build: the routed top before the repair stage is C6's, byte for byte, with ``func`` -1.6 ps and
       ``capture`` -6.7 ps at FF on the input port ``time_base[36]`` and ``shift`` 3.5 ps; the stage's 7 cells
       passed its checks. The repair's placement on input-port paths stays a listed weakness.
   * - X2
     - The release build takes about seven hours in series, more than a session holds with a margin.
     - medium
     - Each sign-off run is a stage of its own, so that ``SIGNOFF_FROM`` resumes at the run that was cut off; the
       partition's two release runs ran beside the top's stages once the partition's views existed.
     - Release build: each stage's wall time and peak memory, and where it was cut and resumed, in its record.
   * - X3
     - 902 of the top's 1,370 hold cells at the global route are on scan paths, and 2,204 of its 3,712 scan paths
       join flops on different clock leaves, since the chains are stitched by location before the tree exists.
     - low
     - After release 1.0: order the top chains by clock leaf after the tree, keeping the chain table, the 5%
       balance and the stagger groups, and measure the hold cells saved.
     - The release build repeats C6's hold cells by class (``FLW-0993`` lines of its global route). Release 1.2
       stitches the chains again by clock leaf after the tree at both levels (Z1 to Z5): on C8 the top's scan
       paths between leaves fall from 2,228 to 341 of 3,712; the release 1.2 build is planned.
   * - X4
     - The specification still gave the first estimates as the planned sizes: 27,000 cells a partition and 17,000
       at the top, against 22,621 and 24,907 synthesized.
     - low
     - The planned sizes are the measured ones, with the top's cells by unit from its synthesis report and the
       partition's reason; nothing padded or cut.
     - "Chaiya-TFP specification", section Planned and measured sizes, and the release notes' placed cells.

Release 1.1: skew margin
------------------------

Release 1.0's flat skew at SS is 94.4 ps against 100 ps. The plan for release 1.1 takes the partition's macro lead at
SS from about 47 to about 30 ps and matches the columns' clock pins. Y1 to Y4 are the findings of a review of that
plan against the release databases. The development builds P6 and C7 are recorded in "Skew margin: the partition's
macro lead (P6) and the columns' pins (C7)"; the release 1.1 build, whose partition and top equal P6 and C7 (run
record "Release 1.1: the clean build"), covers each row again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The hold check at a macro input pairs the launching register's early clock with the macro's late clock; on
       the worst path into ``g_state_word[0].g_half[0]`` that lead is 9.0 ps at FF, not the 20.1 ps between the
       early means, so a lead planned between means would put macro inputs onto the repair margin.
     - high
     - The lead is judged on each macro's worst hold path and on the hold slack it protects: no macro input under
       the flow's 10 ps hold margin at FF, no hold cell on a macro input. On release 1.0 the other seven macros'
       leads were already -1.6 to 8.4 ps, so "at least 9 ps at every macro" is not today's figure; it is not used
       as the rule.
     - P6: least macro input hold 10.2 ps at FF, 0 inputs under 10 ps, 0 hold cells on macro inputs, hold cells
       5.71% of the partition's cell area; per-macro leads -8.3 to 3.7 ps (``make partition-clock``). Release 1.1
       build: the same figures (its ``make partition-clock``, ``6_hold.rpt``), section 5 of its record.
   * - Y2
     - A branch that scales like the register tree turns a lead at SS into about half of it at FF; the plan's leads
       assumed otherwise.
     - medium
     - The SS lead is set and the FF lead follows from the branch's own scaling: the macro branch's buffers take the
       RVT flavour, which adds about 2.8 times as much delay at SS as at FF, so the SS lead falls three times as
       fast as the FF hold.
     - P6: SS lead 46.7 to 29.0 ps, FF lead (early means) 20.1 to 14.5 ps; the trials on the release database in
       the same record. Release 1.1 build: the same ``FLW-0979`` line and clock report.
   * - Y3
     - The tap choice saw 36.6 / 13.5 ps, the routed partition 46.7 / 20.1 ps; a lead tuned on the tree stage's
       estimates lands 10 ps off, or hold is repaired against a lead that routing restores.
     - medium
     - The tap choice aims its estimate plus the growth measured on release 1.0 (10.1 ps at SS); the lead itself is
       set on the routed partition, in the last stage, by flavour swaps that change no wire, with the routed
       database's parasitics; the branch stays in LVT until then, so the tree stage repairs no macro input.
     - P6: the tap choice's ``FLW-0941`` line (46.7 ps expected, 46.7 ps routed) and the last stage's ``FLW-0978``
       and ``FLW-0979`` lines beside the routed clock report. Release 1.1 build: the same lines.
   * - Y4
     - Single column pins moved by up to 12.4 ps between C5 and C6 on one placement, and column 2's two pins
       differ by 7.0 ps on one buffer, so a match within 6 ps cannot be promised.
     - low
     - The cause of the columns' order was read from the tree: the column nets carried unequal loads (the quarter
       tree's head, the APB test clock, the late gates' delay cells), column 0 the most and column 2 none. Each
       column buffer now drives its two partitions alone, and a spine buffer beside it the rest. The match is
       judged on the routed top; the skew budget does not rely on it.
     - C7 tree stage: pins within 3.3 ps at SS; routed, 6.2 ps at SS and 5.4 ps at FF in the same record.
       Release 1.1 build: the same routed pins (``6_clock_structure.rpt``), flat skew 62.9 ps at SS in its
       ``make checks``.

Release 1.2: hold-cell recovery
-------------------------------

Release 1.1's chains are stitched by location before the tree, so 1,922 of each partition's 2,048 hold cells and
1,062 of the top's 1,677 stand on Q to SI paths between clock leaves ("Release 1.1's scan chains against its clock
leaves"). The plan for release 1.2 stitches the chains again by clock leaf after the tree, at each level before its
first hold repair. Z1 to Z5 are the findings of a review of that plan, and Z6 was found on its first top, C8. The
development builds P7 and C8 to C11 are recorded in "Hold-cell recovery: the restitched partition (P7) and top
(C8)"; the release 1.2 build is to cover each row again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Each partition ``scan_in`` pin drives one SI through its own BUFx2 (``port_buffer_N``, placed beside the pin),
       and each top ``scan_in`` port likewise; a rule that removed every buffer on a branch that fed only scan
       inputs would take all of them and leave the ports driving nets of 100 um or more.
     - medium
     - Only the resizer's buffers on the scan nets that the restitch rewires, and that then drive nothing, are
       removed; port buffers and the top's nets into partition ``scan_in`` pins stay; each chain's new first flop
       connects behind its port buffer; the stage fails when a scan port has no buffer within 6 um of its pin.
     - ``make partition-restitch-damage``: a removed port buffer stops the stage (FLW-1102). P7 removed 12 buffers
       and C8 and C9 96 each; the partition's ``placement`` and ``electrical`` groups pass in P7's whole runs; the
       top's in C8's and C11's whole runs.
   * - Z2
     - The top's tree stage adds delay cells to the quarter heads, moves late gates onto the column point and delays
       the APB domain after the tree builder, so a leaf order read right after the tree would put the wrong leaf
       first at a join.
     - medium
     - At the top the restitch runs after that arrival work (line FLW-0946) and before the design repair, with the
       fast-corner arrivals of that database, and reports each join with its capture-minus-launch lag.
     - C8: ``4_restitch.rpt`` (joins 2,228 to 341, worst lag 14.2 ps, the APB-to-core join between two clocks
       listed apart) and the hold cells by class on the final top; C9's tree stage, which C11 keeps: joins 2,228 to
       341, worst lag 17.6 ps (``release_1_2/cluster_restitch.rpt``).
   * - Z3
     - ``runs/signoff.csv`` holds the partition's cell area as 3,596.46 um2; removing most of its scan hold cells
       moves it by about 4%, outside the 2% that ``record`` allows, and a ``--release`` run fails on any open item.
     - medium
     - A development build comes first, ``runs/signoff.csv`` is renewed from its whole ``--record`` runs in the
       release commit, and the clean release build is compared with it file by file.
     - P7: cell area 3,596.46 to 3,419.86 um2 (-4.9%), both partition configurations SIGNOFF PASS in whole
       ``--record`` runs; C8's and C11's runs likewise. The release build's comparison, planned.
   * - Z4
     - The stated figures were loose: three quarters of the 16,435 scan-path cells is about 12,300, not 15,000; the
       top's 1,059 of 1,670 is a global-route figure; the partition's 1,922 include its port paths.
     - low
     - The saving is stated as at least about 12,300 placed cells, the bars are named by the ``make checks`` items
       that measure them, and the cells on scan ports' paths are counted apart (``scripts/scan_leaves.tcl``).
     - P7: ``q_to_si`` 1,922 to 182, ``port_to_si`` 13 to 19; placed cells 24,335 to 22,603 a partition. C11:
       ``q_to_si`` 1,062 to 78, placed cells 224,100 to 209,099 over both levels (``release_1_2.rst``).
   * - Z5
     - The top's scan pins are on the south edge, about 115 um from the nearest spine flop, and 19 chains cut from
       one serpentine over a partition's height cannot all start and end near the south edge.
     - low
     - Each chain keeps its ``scan_in`` and ``scan_out`` bit, its group and its length from release 1.1, so the pins
       keep their sides; each scan port's ``shift`` slack is reported against release 1.1.
     - P7, C8 and C11: chain lengths as release 1.1's in ``4_restitch.rpt``; each scan port's slack at SS, TT and
       FF against release 1.1 (``scripts/port_slack_compare.py``; C11's in ``release_1_2/port_slack_shift.txt``).
   * - Z6
     - The global router holds a clock net to M5 and above only where none of its loads is a register clock pin,
       and a partition's ``clk`` counts as one, so each column net (one buffer to two partitions 55 um above and
       below) had the signal layers: on C8 they ran on M3 for half or all their length, the pins spread over
       23.9 ps at SS and the flat skew rose to 91.2 ps. And the router's own detours and neighbours leave the east
       branches late even when every net keeps its layers (C9: column 3 18 ps after column 0).
     - high
     - A pin buffer beside each partition's ``clk`` as the branch's last stage, so the run across the spine has
       only buffers as loads; and on the routed top, before its repair stage, each earlier group's pin buffers (then
       its shared cells if need be) slowed by flavour swaps to the latest group (``column_balance.tcl``). Slowing
       the shared cells first moved the group's own registers against the ports' budgets and failed the repair
       stage (C10).
     - C9: every run across the spine on M5, each column's two pins within 0.2 ps (column 3: 3.8). C11:
       ``5_column_balance.rpt``, 10 swaps on pin buffers, the eight pins within 4.8 ps at SS and 8.4 ps at FF on
       the routed top. Flat skew at SS 91.2 ps on C8, 68.9 ps on C11 (``make flat-timing``).

Handshake reset, frames in flight and the power grid
----------------------------------------------------

H1 to H5 were found against the requirements after release 1.1 and the release 1.2 development build, H6 on the
first top built with their fixes, and H7 at the APB port after C13. The builds P8, C12 and C13 are recorded in
"Handshake reset, STATUS count, bump array and macro power (P8, C12, C13)", and C14, C13 with H7's fix, in "APB reset
at the APB port (C14)".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``rst_n`` falls between two edges while ``desc_valid`` and ``verdict_ready`` are high: ``desc_ready`` and
       ``verdict_valid`` are still 1 at the next edge, so a descriptor is taken and a verdict handed over inside the
       reset. The partition's ``dispatch_ready``, ``mgmt_request_ready``, ``result_valid`` and
       ``mgmt_response_valid`` do the same, since every handshake output was a register with a synchronous reset.
     - high
     - Each handshake output is its register ANDed with the core reset as its unit sees it (the synchronizer's
       output at the top, ``rst_n`` in a partition). The partition's reset budget is 25%, so the AND gate and its
       port buffers fit inside, and the top cuts the paths from the synchronizer through these outputs, since the
       release never raises one.
     - The testbench's check at every edge while ``rst_n`` is low (``table``, ``resets`` and ``shift`` failed on
       the old RTL), the assertion in ``tfp_partition`` (the same three runs failed on the old RTL), the assertion
       in ``tfp_cluster`` behind the false paths (fails with one register's reset removed). P8 and C12 whole runs.
   * - H2
     - With a descriptor taken and a verdict handed over at every edge, ``STATUS`` [13:8] reads 15 where 14
       frames are in flight, since the ingress count drops one edge after the handover.
     - medium
     - ``STATUS`` returns the count less the verdict handed over on the edge before.
     - Bench run ``status`` (failed on the old RTL with 0x0f01 against 0x0e01).
   * - H3
     - The top's bump script stepped columns and rows by 25 um, so a VDD bump stood 35.4 um from its nearest VSS
       bump and the IR analysis had about twice the bumps that a 50 um array gives (98 VDD, 78 VSS).
     - high
     - One array at 50 um pitch, columns alternating between the rails (49 bumps a rail), with a rail's M9 straps
       under its own columns; the bump script stops when two bumps stand closer than the pitch.
     - The spacing check on a damaged copy (``runs/reset_ir_1/bump_spacing.txt``); C12's ``ir`` in both
       configurations and ``make ir-table``.
   * - H4
     - The partition's functional configuration set no macro power, so the views' own figures counted (about
       2.4 mW for each clock pin at 900 MHz), and in ``shift`` the 0.2 mW figure was added on top of them.
     - medium
     - The partition's configurations read copies of the memories' views without their own power and add the
       specification's figure to each instance (3, 3 and 2.5 mW in ``func``, 0.2 mW in ``shift``); the shared
       settings live in a file that both variants include.
     - P8's whole runs: ``macro_power_mw`` 21.0 mW in ``func`` and 1.6 mW in ``shift``.
   * - H5
     - The netlist after the reset fix sized the partition's outline one row lower, which broke the locked die
       area (15,790 against at least 15,800 um2) and would have moved the top's columns.
     - low
     - The partition's outline is set to the one frozen with the RTL, and the sizing from the netlist is reported
       beside it.
     - P8's whole run ``tfp_partition``, goal ``die_area_um2``.
   * - H6
     - On C12's global route, capture's hold cells on the paths from ``verdict_ready`` into the verdict registers
       cost func's setup on the same paths, and func's setup repair took capture's hold back (-11.9 ps, then
       -3.3 ps with the cells behind the input buffer, against the stage's 18 ps margin). The repair stage on the
       routed top then put a 156 ps hold cell on the port's own net, and sign-off failed func setup by 13.8 ps.
     - medium
     - Hold cells of shift and capture stay off the input ports' own nets. In the flow's capture sessions the
       core clock's ports carry the setup delay that leaves func's time inside, and every hold repair keeps setup
       at a margin (10 ps at global route, 25 ps on the routed top), so capture's delay goes to the loads that
       can take it.
     - C13's global-route check: capture hold 19.0 ps (limit 18), func setup +14.7 ps at SS; C13's whole run of
       ``tfp_cluster``: ``func`` setup +63.1 ps at SS, ``capture`` hold +14.6 ps at FF.
   * - H7
     - ``presetn`` falls between two ``pclk`` edges in a cycle with ``pready`` high: ``pready`` is still 1 at the
       next edge, so the access completes inside the APB reset instead of being abandoned. ``pready`` was a
       register with a synchronous reset, the cause of H1 at the APB port.
     - high
     - ``pready`` is its register ANDed with the APB reset as the target sees it (the ``pclk`` domain's
       synchronizer output), so it is 0 from the moment ``presetn`` falls. The path stays timed: it has the whole
       APB budget.
     - The testbench's check at every ``pclk`` edge while ``presetn`` is low, and the APB resets in the bench run
       ``status`` (failed on the old RTL with "pready 1 at a pclk edge while presetn is low"). C14's whole runs.

Model findings
--------------

The Murphi models of the recovery protocol and of the partition pipeline are described, with their results, in
"Chaiya-TFP protocol and pipeline models". Each finding below is shown by the model configuration named, which fails
without the fix, and the model's passing configurations (``pipeline``, ``pipeline_one_set``, ``recovery_vector``,
``recovery_individual_fixed``) hold with it. The rules that follow from them are in "Chaiya-TFP specification",
sections Forwarding, Management requests and locks, Two-rate meter and Sequence recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - Finding
     - Failing case
     - Fix
     - Configuration
   * - M1
     - A frame's state read can miss four older items of its stream, not three: those issued one to four cycles
       earlier. The fourth writes on the edge of the read and the macro returns the old word, so the younger item
       works from a stale word.
     - Forwarding covers the update stage, the write stage and the stage one past the write.
     - ``pipeline_without_stage13``
   * - M2
     - The plan's cycle table put the elapsed time in cycle 9 against the stored stamp and the recovery difference
       in cycle 10, where neither sees an older frame of the stream issued one cycle earlier. Two frames back to back
       are credited the same interval, and two copies after a long idle time both see the timeout (R15).
     - The stamp comes from the nearest older in-flight item of the stream, and the recovery difference and timer
       test are taken against the forwarded ``R`` and stamp, selected in cycle 11.
     - ``pipeline_stamp_from_memory``, ``pipeline_recovery_in_cycle10``
   * - M3
     - A management read that is not forwarded returns a word that misses up to four frames taken before it. The
       interface ordered management writes against frames but said nothing about reads.
     - Management requests take forwarding like frames, and the interface orders reads against frames (section
       Ordering where requests meet).
     - ``pipeline_read_not_forwarded``
   * - M4
     - Without a lock, a frame issued within four cycles after a management write reads the old word, and its own
       write then overwrites the management write.
     - A management request locks its identification set from its issue until its write has landed, because the
       slot is known only after the key match.
     - ``pipeline_without_lock``
   * - M5
     - Individual recovery locks out a member stream whose numbers have left the window (R18).
     - The timer restarts only for frames inside the window.
     - ``recovery_individual``

The recovery model's other counterexamples (``recovery_repeat_after_reset``, ``recovery_alias``,
``recovery_match``) are losses that the recovery rules cannot avoid. The specification states them in section
Sequence recovery.
