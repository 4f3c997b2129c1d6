Chaiya-TFP integration notes
============================

Chaiya-TFP is delivered as one hard block, ``tfp_cluster``, about 664 by 332 um in ASAP7. It contains eight copies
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

The kit's SRAM macros come as LEF abstracts without layout and with one typical Liberty view. Timing and power
figures that rest on them are estimates, and the block's power for IR analysis uses the macro figures of
"Chaiya-TFP specification", section Power grid and IR drop.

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

Resets and bring-up sequence
----------------------------

``rst_n`` and ``presetn`` are asynchronous and active low. Each is synchronized in its own domain, so either may be
asserted at any time and released without regard to the clock. A clock must run while a reset is released.

1. Assert ``rst_n`` and ``presetn`` with both clocks running.
2. Release them in either order.
3. After ``rst_n`` is released each partition clears its memories, which takes at most 320 core cycles (356 ns).
   ``desc_ready`` stays low and ``STATUS.ready`` reads 0 until every partition has finished.
4. An APB access to a core address during the clear waits with ``pready`` low and then completes normally, so
   software may also start at once and poll ``STATUS.ready``.

A core reset alone clears every frame in flight and the whole stream configuration, so software must configure the
block again afterwards. While ``rst_n`` is low, APB accesses to core addresses complete with ``pslverr`` and ``ID``
still answers. An APB reset alone abandons the pending access and leaves traffic and configuration alone. A write cut
by either reset can take effect or not, so software repeats it.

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
     - 30% of 4 ns in and out, against the chain's group clock
     - first and last flop of each chain, in the chain's group
   * - ``rst_n``, ``presetn``
     - south
     - 30% of their clock's period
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
modes. Chains hold at most 600 flops and are within 5% of each other, and the list of chains with their group comes
with the netlist. In ``shift`` the groups take the shift edge at these times.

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
     - dispatch, management
     - rising edge delayed by d
   * - 2
     - ``u_partition_4``, ``u_partition_5``
     - APB domain
     - falling edge
   * - 3
     - ``u_partition_6``, ``u_partition_7``
     - reorder buffer
     - falling edge delayed by d

d is the delay of 15 ``HB4xp67_ASAP7_75t_R`` cells, about 0.63 ns at FF and 1.28 ns at SS, and the
shift timing report gives it at each corner. The tester drives and strobes the scan ports of each chain against its
own group's edge.

The tester must follow these rules.

* ``scan_clk`` runs at 50% duty, because the stagger of groups 2 and 3 is taken from its falling edge.
* ``scan_enable`` changes only after ``scan_clk`` has been low for a full period, and ``scan_clk`` stays low until
  ``scan_enable`` has settled. A change of ``scan_enable`` then clocks no register.
* ``test_mode`` changes only while both ``scan_clk`` and ``clk`` are stopped low.
* ``rst_n`` and ``presetn`` are held high in both test modes.
* A chip powered up directly in test mode gets one ``scan_clk`` pulse with ``scan_enable`` low before the first
  load, which clears the clock-gate latches of groups 2 and 3. A chip that has been in ``func`` needs none.

The first shift edge of groups 2 and 3 after ``scan_enable`` rises is the first falling edge of ``scan_clk`` that
follows a rising edge.

Power
-----

Each rail's bumps lie on a 50 um grid over the whole block, about 88 a rail, with the VSS grid offset from the VDD
grid by 25 um in x and in y. The block's M9 straps run under the bump columns of their own rail and are its supply
pins. M8 straps cross them, and M7 connects down to the partitions' M6 supply pins. The chip's bumps must be placed
on this grid over the block, because the block's IR analysis puts a supply source over each bump's pad footprint on
the M9 straps under it.

The static IR drop inside the block is held to 3% per rail at 1.25 times its peak functional load (every stream
recovered and metered at line rate), 0.5% of it in the partitions and 2.5% at the top, and to the same figures on
the testbench's shift workload. The drop from the supply to the bumps is the chip's own and is not part of this
budget. For the chip's power budget the macros alone draw 168 mW in ``func`` and 12.8 mW in ``shift``. The block's
total power from the sustained workload is not yet measured.

Software bring-up
-----------------

1. Wait for ``STATUS.ready``. ``ID`` reads 0x54465031 at any time.
2. Write ``CONTROL`` (``drop_unknown``, ``source_key``) and ``HASH_SEED``. The seed is chosen while the table is
   empty, because changing it moves every stream to another set.
3. For each stream compute the 9-bit index with the hash of "Chaiya-TFP interface", section Stream identification.
   Bits 2:0 give the partition p and bits 8:3 the set. Find a free way w in the set (bit 31 of word 11, the way's
   valid bit, clear in slot ``{set, w}``). Software normally keeps its own copy of the table and reads nothing.
4. Write the stream's parameter words (0 to 3) and its state and counter words (4 to 9) at slot ``{set, w}`` of
   partition p. The state and counter words are written 0, except that a metered stream's meter word (words 6 and 7)
   gets full buckets (``cbs * 256`` and ``ebs * 256``) and the stamp ``T[25:10]`` of the switch's current time. The
   memory clear leaves both buckets empty and the stamp at 0, and a meter that keeps that word gets no refill before
   its first frame while ``T[25:10]`` is 2^15 or more. Then write word 10 of the way and, last, word 11 with the
   valid bit, so that no frame can find a half-written key.
5. To enable the meter of a stream that is already in the table, write its meter word in the same way first, then
   the parameter word that sets ``meter_enable``.
6. When the set has no free way, use a free overflow entry. Choose a slot in any partition whose way is not valid
   and reserve it, write that slot's stream words, then ``OVERFLOW_KEY_LOW`` and ``OVERFLOW_KEY_HIGH``, and last
   ``OVERFLOW_TARGET`` with its valid bit.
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
