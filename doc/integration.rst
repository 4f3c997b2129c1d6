Chaiya-TFP integration notes
============================

Chaiya-TFP is delivered as one hard block, ``tfp_cluster``, 673.328 by 336.664 um in ASAP7. It contains eight copies
of the hardened partition ``tfp_partition`` and the shared top logic, routes signals up to M7, and takes its supplies
on M9 straps under the chip's bumps. Its ports and registers are specified in "Chaiya-TFP interface" and its design
in "Chaiya-TFP specification". These notes give what the chip integrator needs beyond them.

Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed tools. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - File
     - Contents
   * - GDS
     - ``tfp_cluster.gds``
     - the routed block as the flow streams it, with the eight partitions merged in and the SRAM macros as empty
       outlines
   * - LEF
     - ``tfp_cluster.lef``
     - the abstract, with the signal pins on the west, east and south edges, every routing layer that the block
       uses obstructed over its outline, and the VDD and VSS straps as supply pins
   * - Liberty
     - ``tfp_cluster_func_SS.lib`` and the like, one for each mode at SS, TT and FF
     - the block's timing model, from the routed database with extracted parasitics. Each mode's model has that
       mode's clocks and case analysis. The ports' driving cells are left out, because the chip's timing adds its
       own drivers.
   * - netlist
     - ``tfp_cluster.v``
     - the final Verilog netlist after scan insertion, without fill, tap and decap cells, with the partition as its
       own module
   * - SPEF
     - ``tfp_cluster.spef``
     - parasitics of the routed nets from the kit's RC rules, which have a single corner, so the one file serves
       every Liberty corner
   * - SDC
     - ``tfp_cluster_func.sdc``, ``tfp_cluster_shift.sdc``, ``tfp_cluster_capture.sdc``
     - each mode's constraints as sign-off reads them, written out by the timer in ps and fF with nothing left to
       source. Each port budget counts from the clock pin of the register nearest the mean clock arrival at all
       three corners.
   * - partition
     - ``tfp_partition.gds`` and the rest
     - the same views of ``tfp_partition``, named after it

Pins
----

Every signal pin is on the west, east or south edge, and the north edge has none. The flow places each group of
pins within a region of its edge, and the descriptor, time-base, verdict and APB pins in bit order. The hand-off LEF
(``tfp_cluster.lef``, written by ``make views``) gives every pin's exact shape and layer. The positions below are
pin centres measured from the die's south-west corner on the placed top, which has 702 signal pins: 268 on M4, 274
on M3 and 160 on M5. The west and east pins lie at the height of the spine, between the two rows of partitions.

.. list-table:: West edge, 226 pins
   :header-rows: 1
   :widths: 44 10 10 36

   * - Ports
     - Pins
     - Layer
     - Position
   * - ``desc_valid``, ``desc_ready``
     - 2
     - M4
     - y = 157.644 and 157.740 um
   * - ``desc_data[0]`` to ``desc_data[159]``
     - 160
     - M4
     - y = 157.836 to 173.100 um, one every 0.096 um
   * - ``time_base[0]`` to ``time_base[63]``
     - 64
     - M4
     - y = 173.196 to 179.244 um

.. list-table:: East edge, 42 pins
   :header-rows: 1
   :widths: 44 10 10 36

   * - Ports
     - Pins
     - Layer
     - Position
   * - ``verdict_valid``, ``verdict_ready``
     - 2
     - M4
     - y = 165.420 and 165.516 um
   * - ``verdict_data[0]`` to ``verdict_data[39]``
     - 40
     - M4
     - y = 165.612 to 169.356 um

The south edge's pins lie in the three vertical channels between the partition columns, each within a region that
keeps 1 um from the partitions on either side.

.. list-table:: South edge, 434 pins
   :header-rows: 1
   :widths: 44 10 10 36

   * - Ports
     - Pins
     - Layer
     - Position
   * - ``scan_in`` and ``scan_out`` bits 75 to 0 and 162 to 152, stagger groups 0 and 1
     - 174
     - 98 on M3, 76 on M5
     - channel between columns 0 and 1, region x = 165.332 to 175.332 um
   * - ``clk``
     - 1
     - M5
     - centre channel, x = 336.664 um, the centre of the edge
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pready``, ``pslverr``, ``prdata``, in this
       order from the west
     - 87
     - M3
     - centre channel, x = 331.713 to 337.905 um
   * - ``pclk``, ``presetn``, ``rst_n``, ``scan_clk``, ``scan_enable``, ``test_mode``
     - 6
     - M3
     - centre channel, region x = 331.664 to 341.664 um
   * - ``scan_in`` and ``scan_out`` bits 151 to 76 and 169 to 163, stagger groups 2 and 3
     - 166
     - 83 on M3, 83 on M5
     - channel between columns 2 and 3, region x = 497.996 to 507.996 um

The pin placer chooses M3 or M5 for each scan pin and orders the scan and control pins within their regions, so
their exact places are read from the LEF. The regions follow the partition outline and move with it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period
     - Source and requirement
   * - ``clk``
     - ``core_clk``
     - 1.111 ns
     - the switch's core clock, shared with the parser and the traffic manager
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - the APB bus clock, asynchronous to ``clk``
   * - ``scan_clk``
     - ``scan_clk``
     - 4 ns
     - the tester, 50% duty, asynchronous to both

The core clock's insertion delay inside the block is at most 595 ps from the ``clk`` pin to every core register,
with a skew of at most 100 ps. The parser and the traffic manager should balance their own trees to the same
insertion, because the port budgets count from the mean clock arrival at the block's port registers. The ``clk`` pin
is at the centre of the south edge.

Measured on the release 1.1 build (record "Release 1.1: the clean build"), with both levels' netlists and parasitics
read flat (``make checks``, item ``flat-timing``), over every core register and memory clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest insertion
     - Skew
     - Mean arrival at the port registers
   * - SS
     - 480.4 ps
     - 62.9 ps
     - 427.8 ps
   * - TT
     - not measured flat
     - not measured flat
     - 330.8 ps
   * - FF
     - 315.9 ps
     - 43.9 ps
     - 279.1 ps

The mean arrivals are ``signoff``'s, from the top's timing with the partition's model (release run of
``tfp_cluster``, item ``port_skew/func/CORNER/core_clk``); the parser and the traffic manager balance to them. The
skew leaves 37.1 ps to its limit at SS (release 1.0: 94.4 ps, 5.6 ps to spare; release notes, Known limits).

The partitions' clock pins, from the top's final timing report of the release 1.1 build (``6_clock_structure.rpt``,
late arrival at SS and early arrival at FF, ps); each partition adds its own insertion behind its pin:

.. list-table::
   :header-rows: 1

   * - Column
     - Partitions
     - SS
     - FF
   * - 0
     - ``u_partition_0``, ``u_partition_1``
     - 276.1, 276.4
     - 163.1, 163.4
   * - 1
     - ``u_partition_2``, ``u_partition_3``
     - 270.4, 270.2
     - 158.2, 158.0
   * - 2
     - ``u_partition_4``, ``u_partition_5``
     - 271.5, 271.1
     - 159.1, 158.8
   * - 3
     - ``u_partition_6``, ``u_partition_7``
     - 271.6, 271.9
     - 159.2, 159.5

In ``shift`` the group means at the top's registers are 0.477, 1.679 and 1.700 ns at SS for groups 0, 1 and 3, and
0.316, 1.028 and 1.044 ns at FF, as ``scripts/shift_edges.tcl`` measured them on the release 1.1 build; ``signoff``'s
port-register means in the same run agree to the picosecond.

Resets and bring-up sequence
----------------------------

``rst_n`` and ``presetn`` are asynchronous and active low. Each is synchronized in its own domain, so either may be
asserted at any time and released without regard to the clock. Each must be held low for at least one period of
its own clock (1.111 ns of ``clk`` for ``rst_n``, 10 ns of ``pclk`` for ``presetn``). A clock must run while a
reset is released.

1. Assert ``rst_n`` and ``presetn`` with both clocks running.
2. Release them in either order.
3. After ``rst_n`` is released each partition clears its memories, which takes at most 320 core cycles (356 ns).
   ``desc_ready`` stays low until every partition has finished.
4. An APB access to a core address during the clear waits with ``pready`` low and then completes normally, so
   software can start at once.

Either reset can also be asserted alone while the other domain keeps running. The ports then behave as below.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Ports
     - Core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - ``desc_ready``
     - low while ``rst_n`` is low and during the memory clear after it, then high
     - unchanged
   * - ``desc_valid``, ``desc_data``
     - no descriptor is taken while ``desc_ready`` is low, so the parser keeps offering its descriptor
     - unchanged
   * - ``verdict_valid``, ``verdict_data``
     - ``verdict_valid`` low while ``rst_n`` is low. Every frame in flight is cleared and gets no verdict, so the
       first verdict afterwards belongs to the first descriptor taken after the release.
     - unchanged
   * - ``pready``, ``pslverr``, ``prdata``
     - While ``rst_n`` is low an access to a core address completes with ``pslverr`` = 1, reads 0 and has no other
       effect, and ``ID`` answers normally. During the memory clear accesses wait as in step 4.
     - ``pready`` is 0 from the moment ``presetn`` falls, so the pending access is abandoned and none completes
       while ``presetn`` is low. An access still offered after the release is taken from its access phase. The
       first access after the release completes with its own data.
   * - stream table and core registers
     - cleared, so software configures the block again
     - kept

A write cut by either reset can take effect or not, so software repeats it.

Port timing
-----------

Every port of the descriptor, time-base, verdict and APB interfaces has a register next to its pin, and every
budget counts from the mean clock arrival at the registers of its port. The budgets below are the delay allowed
outside the block. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside the block
     - Register at the port
   * - ``desc_valid``, ``desc_data``
     - west
     - 500 ps in
     - descriptor input register, behind the MAC select, and the in-flight count (``tfp_ingress``)
   * - ``desc_ready``
     - west
     - 500 ps out
     - ready register (``tfp_ingress``)
   * - ``time_base``
     - west
     - 440 ps in
     - time-base register (``tfp_ingress``)
   * - ``verdict_valid``, ``verdict_data``
     - east
     - 560 ps out
     - verdict output register (``tfp_reorder``)
   * - ``verdict_ready``
     - east
     - 560 ps in
     - verdict output and skid registers and the release pointer, through the release logic (``tfp_reorder``)
   * - APB signals
     - south, centre
     - 4.5 ns in and out
     - APB target registers (``tfp_apb_target``), on ``pclk``
   * - ``scan_in``, ``scan_out``
     - south
     - in ``shift`` the group's drive and strobe bands (section Scan and the tester), in ``capture`` 30% of 4 ns
     - first and last flop of each chain, in the chain's group
   * - ``rst_n``, ``presetn``
     - south
     - 30% of their clock's period in ``func`` and ``capture``, static in ``shift``
     - the reset synchronizer of each domain
   * - ``scan_enable``
     - south
     - 30% of 4 ns in
     - none, buffered to every scan flop and clock gate
   * - ``test_mode``
     - south
     - constant in each mode
     - none, it selects the clocks

The descriptor and verdict interfaces follow the usual valid/ready rules and transfer at most one item a cycle.
``desc_ready`` does not depend on ``desc_valid`` in the same cycle. ``time_base`` takes the switch's full 64-bit
nanosecond count, of which the block uses bits 36:10. It must never decrease, and it must advance by less than
2^24 ns (16.8 ms) within any 1.17 ms, because the partitions' narrow time stamps rely on it. A time base that is
stepped must therefore be stepped forward in pieces of less than 16.8 ms and slewed backward.

Scan and the tester
-------------------

The modes and their values of ``test_mode`` and ``scan_enable`` are those of "Chaiya-TFP interface", section Test
modes. In ``capture`` every register takes the rising edge of ``scan_clk``.

Every register is a scan flop except the six flops of the three reset synchronizers, which are bypassed in the test
modes. Chains hold at most 600 flops and are within 5% of each other. Every chain, with its ``scan_in`` and
``scan_out`` bit, its group, its length and the clock domain it starts in, is listed in "Chaiya-TFP scan chains",
which ``scripts/scan_chain_table.tcl`` generates from the top's and the partition's databases.
No chain crosses between groups. One chain of group 1 starts in the APB domain and continues into the core domain.
In ``shift`` the groups take the shift edge at these times.

.. list-table::
   :header-rows: 1

   * - Group
     - Partitions
     - Top logic
     - Shift edge
   * - 0
     - ``u_partition_0``, ``u_partition_1``
     - ingress, hash, overflow table
     - rising edge of ``scan_clk``
   * - 1
     - ``u_partition_2``, ``u_partition_3``
     - dispatch, management, core reset synchronizer, APB domain
     - rising edge delayed by d
   * - 2
     - ``u_partition_4``, ``u_partition_5``
     - none
     - falling edge
   * - 3
     - ``u_partition_6``, ``u_partition_7``
     - reorder buffer
     - falling edge delayed by d

d is the delay of the shift delay line, which the flow builds from 24 ``HB4xp67_ASAP7_75t_SL`` stages. "Chaiya-TFP
specification", section Shift stagger, derives it, and the shift timing report gives it at each corner.

The tester sees only ``scan_clk`` at its pin, while the group edges move by up to about 0.9 ns between FF and SS.
It drives and strobes each group's ports at one time from the edge of ``scan_clk`` at the pin that clocks the group:
the rising edge for groups 0 and 1, the falling edge for groups 2 and 3. Each group has a band of drive times and a
band of strobe times. A band encloses, at SS, TT and FF, half a period (2.0 ns) after the mean arrival of the group's
edge at its registers, with at least 50 ps to spare on each side, so any tester time inside it meets the shift
timing at every corner. The bands were fixed from the group edges of C4 (run S1) with 100 ps to spare; on the
release 1.1 build the least spare is 71.1 ps (group 1 at SS, band end 3.75 ns against 2.0 ns after 1,678.9 ps;
release 1.0: 68.4 ps, group 0) and the ports' least slack in ``shift`` is +281.9 ps (setup of group 1's outputs at
SS) and +1.136 ns (hold, group 3's inputs at SS), from ``scripts/shift_edges.tcl`` at SS, TT and FF (record
"Release 1.1: the clean build"). The nominal time, the middle of the band, is what the tester uses and what the project's
scan simulation drives and strobes at. A chain's group is listed in "Chaiya-TFP scan chains".

.. list-table:: Tester bands in ``shift``, in ns from the group's edge of ``scan_clk`` at the pin
   :header-rows: 1

   * - Group
     - Edge
     - Drive band (``scan_in`` and inputs)
     - Strobe band (``scan_out`` and outputs)
     - Nominal drive and strobe
     - Group edge, mean over its registers (FF / TT / SS), release 1.1 build
   * - 0
     - rising
     - 2.15 to 2.55
     - 2.15 to 2.55
     - 2.35
     - 0.316 / 0.373 / 0.477
   * - 1
     - rising
     - 2.90 to 3.75
     - 2.90 to 3.75
     - 3.325
     - 1.028 / 1.255 / 1.679
   * - 2
     - falling
     - 1.90 to 2.60
     - 1.90 to 2.60
     - 2.25
     - no port register on the top; partition clock pins 0.201 to 0.234 (FF), 0.298 to 0.347 (SS), plus the
       partition's own insertion
   * - 3
     - falling
     - 2.90 to 3.80
     - 2.90 to 3.80
     - 3.35
     - 1.044 / 1.273 / 1.700

A drive time counts to the group's next edge: an input driven at 2.35 ns after a rising edge is taken by the next
rising edge. A strobe time counts from the edge that shifted the bit out, so group 3's strobe at 3.35 ns after a
falling edge lies 1.35 ns after the following rising edge. Group 2's registers all lie inside the partitions, so its
band also encloses 2.0 ns itself, as the port budget judges it as written. The shift constraints time every port
against a virtual copy of ``scan_clk`` per group that rises at the group's tester edge, with the bands' earliest and
latest times as the minimum and maximum delays (section Port timing).

The tester must follow these rules.

* ``scan_clk`` runs at 250 MHz (4 ns) with 50% duty. The duty matters because the stagger of groups 2 and 3 is
  taken from the falling edge.
* ``scan_enable`` changes only after ``scan_clk`` has been low for a full period, and ``scan_clk`` stays low until
  ``scan_enable`` has settled. A change of ``scan_enable`` then clocks no register.
* ``test_mode`` changes only while both ``scan_clk`` and ``clk`` are stopped low.
* ``rst_n`` and ``presetn`` are held high from the first shift edge of a load to the last shift edge of its
  unload, so they are static in ``shift``. A reset in a test mode is applied only with ``scan_enable`` low and
  ``scan_clk`` held low for a full period before and after it.
* A chip powered up directly in test mode gets one ``scan_clk`` pulse with ``scan_enable`` low before the first
  load, which clears the clock-gate latches of groups 2 and 3. A chip that has been in ``func`` needs none.

The first shift edge of groups 2 and 3 after ``scan_enable`` rises is the first falling edge of ``scan_clk`` that
follows a rising edge.

Power
-----

The block takes its supplies from one bump array at 50 um pitch in x and in y, centred on the die with every bump
centre at least 10 um inside the edge. On the 673.328 by 336.664 um block that is 14 columns by 7 rows, at
x = 11.664 + 50 i um (i from 0 to 13) and y = 18.332 + 50 j um (j from 0 to 6) from the south-west corner. Columns
alternate between VDD (even i) and VSS (odd i), and every row carries both rails, so each rail has 49 bumps, no two
bumps are closer than 50 um, and a rail's columns are 100 um apart. Four 2 um M9 straps of a rail run under each of
its columns and are the block's supply pins. M8 straps cross them, and M7 connects down to the partitions' M6 supply
pins. The chip's bumps must be placed on this array over the block, because the block's IR analysis puts a supply
source over each bump's 16 um pad footprint on the M9 straps under it.

The static IR drop inside the block is held to 3% per rail at 1.25 times its peak functional load (every stream
recovered and metered at line rate), 0.5% of it in the partitions and 2.5% at the top, and to the same figures on
the testbench's shift workload. The drop from the supply to the bumps is the chip's own and is not part of this
budget. "Chaiya-TFP static IR drop" gives the block's power and drop by level and mode.

Software bring-up
-----------------

1. Start after the resets are released. Accesses to core addresses wait for the memory clear, and ``ID`` reads
   0x54465031 at any time.
2. Write ``CONTROL`` (``drop_unknown``, ``source_key``) and ``HASH_SEED``. The seed is chosen while the table is
   empty, because changing it moves every stream to another set.
3. For each stream compute the 9-bit index with the hash of "Chaiya-TFP interface", section Stream identification.
   Bits 2:0 give the partition p and bits 8:3 the set. Find a free way w in the set (bit 31 of word 11, the way's
   valid bit, clear in slot ``{set, w}``). Software normally keeps its own copy of the table and reads nothing.
4. Write the stream's parameter words 0, 2 and 3 and its state and counter words (4 to 9) at slot ``{set, w}`` of
   partition p, then parameter word 1, which holds ``meter_enable``. The state and counter words are written 0,
   except that a metered stream's meter word (words 6 and 7) gets full buckets (``cbs * 256`` and ``ebs * 256``) and
   the stamp ``T[25:10]`` of the switch's current time. The memory clear leaves both buckets empty and the stamp at
   0, and a meter that keeps that word gets no refill before its first frame while ``T[25:10]`` is 2^15 or more.
   Then write word 10 of the way and, last, word 11 with the valid bit, so that no frame can find a half-written key.
5. To enable the meter of a stream that is already in the table, write ``cbs`` and ``ebs`` (parameter words 2 and
   3) and its meter word in the same way while ``meter_enable`` is 0, then parameter word 1 with ``meter_enable``
   set. The rules for writing the words of a stream in use are in "Chaiya-TFP interface", section Stream words.
6. When the set has no free way, use a free overflow entry. Choose a slot in any partition whose way is not valid
   and reserve it, write that slot's stream words 0 to 9 in the order of step 4, then ``OVERFLOW_KEY_LOW`` and
   ``OVERFLOW_KEY_HIGH``, and last ``OVERFLOW_TARGET`` with its valid bit.
7. To remove a stream, clear the valid bit first (word 11, or ``OVERFLOW_TARGET``), then its other words.

An insertion fails when the set has no free way and no overflow entry is free. The key is then not placed, and its
frames leave with ``hit`` = 0 (and are dropped when ``drop_unknown`` is set). Software can keep the table as it is,
or pick another seed with a different rotation (``HASH_SEED[5:0]``), clear every way and overflow entry, and insert
every stream again, which changes which keys share a set. Frames of the streams see misses while the table is
rebuilt. The expected failures by load are in "Chaiya-TFP specification", section Stream identification and the
hash. About 768 streams place with the overflow table's help, and at 1,024 about 22 keys are expected to fail.

The per-stream counters are 16-bit fields that wrap. Software must read words 8 and 9 of every active stream before
any of its fields can pass 65,536 frames, which is every 1.76 ms for a stream of minimum-size frames at 25 Gb/s, and
add the difference modulo 2^16 to its own wider counters. ``DESCRIPTOR_COUNT``, ``VERDICT_COUNT`` and
``UNKNOWN_COUNT`` are 32-bit and wrap after at least 4.7 s at one descriptor a cycle. The two halves of a 64-bit
stream word are read by two accesses and can come from different frames, but a counter field never straddles them.

Estimates and unchecked items
-----------------------------

The kit's SRAM macros (``fakeram7_64x256``, ``fakeram_256x128`` and ``fakeregfile_128x64``) come as LEF abstracts
without layout and with one typical Liberty view. Every figure that rests on them is an estimate.

* Timing. The SS and FF analyses read the typical view, with the macros' own delays derated by 10% (0.90 early and
  1.10 late) in the partition's SDC at every corner. The derate covers the macros' delays only, so their setup and
  hold requirements are those of the typical view. The block's Liberty views carry these estimates.
* Power. The power and IR analysis gives every macro the fixed power of "Chaiya-TFP specification", section Power
  grid and IR drop, in ``func`` and in ``shift``, as the macro's whole power, with the views' own internal power and
  leakage taken out. The block's power and IR results rest on those figures.
* Layout. The GDS holds the macros as empty outlines, so the block's DRC and LVS cannot see inside them. The chip's
  memory layouts replace them and must match the abstracts' pins and obstructions.

These are not checked by the flow.

* The memory arrays in test. While ``test_mode`` is 1 the macros' chip and write enables are held low, so scan covers
  the logic around the arrays but not the arrays. The block has no memory self-test, and the arrays are reached
  only through the stream words over APB.
* Dynamic supply noise. The IR budget is static. The peak current of the shift edges is held only through the
  stagger's gaps and group sizes, and is not analysed.
