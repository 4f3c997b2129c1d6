Chaiya-TFP interface
====================

This is what is seen at the ports and registers of ``tfp_cluster`` and of its hardened partition ``tfp_partition``.
It is written to be verified from. Behaviour inside the partition (filter, meter, sequence recovery) is given here
exactly, because every verdict depends on it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock name in the SDC
     - Period
     - Notes
   * - ``clk``
     - ``core_clk``
     - 1.111 ns
     - descriptor, verdict and time-base interfaces
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - APB3 target, asynchronous to ``clk``
   * - ``scan_clk``
     - ``scan_clk``
     - 4 ns
     - every register of both domains while ``test_mode`` is 1

``rst_n`` and ``presetn`` are asynchronous, active low, and each is synchronized in its own domain.
Assertion takes effect at once and release is synchronized. Each reset must be held low for at least one period
of its own clock (``clk`` for ``rst_n``, ``pclk`` for ``presetn``).

A core reset alone (``rst_n``) clears the descriptor path, the partitions, the reorder buffer and the core registers.
``desc_ready`` and ``verdict_valid`` are 0 from the moment ``rst_n`` falls, and so are each partition's
``dispatch_ready``, ``mgmt_request_ready``, ``result_valid`` and ``mgmt_response_valid``, so no transfer completes at
a clock edge while the reset is asserted. After release each partition clears its memories
(identification table invalid, parameters, state and counters zero), which takes 320 core cycles at most, and
``desc_ready`` stays low until that has finished. Every access to a core address waits for the clear (``pready``
low) and then completes normally, so a read of ``STATUS`` that completes without ``pslverr`` always shows
``ready`` = 1. An APB access to a core address while ``rst_n`` is low completes with ``pslverr`` = 1 and, for a read,
``prdata`` = 0, and has no other effect.

An APB reset alone (``presetn``) abandons a pending access: ``pready`` is 0 from the moment ``presetn`` falls, so no
access completes at a ``pclk`` edge while it is low. A requester that keeps ``psel`` and ``penable`` high through
the reset has its access taken again from the access phase after the release. Traffic on the descriptor and
verdict ports is not disturbed. The first access after ``presetn`` is released completes with its own data.

A write cut by either reset can take effect or not, and if it does, it takes effect before the next access
completes. A write cut by ``rst_n`` can land after the memory clear.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Clocking
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``pclk``
   * - ``capture``
     - 1
     - 0
     - ``scan_clk`` for every register, all groups on the rising edge
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` staggered in four groups

In ``shift`` group 0 takes the rising edge of ``scan_clk``, group 1 the rising edge delayed by the delay line,
group 2 the falling edge and group 3 the falling edge delayed. Group g clocks the partitions of floorplan column g
(``u_partition_{2g}`` and ``u_partition_{2g+1}``) and the top registers of that quarter of the spine. The APB
domain at the centre of the spine shifts with group 1.
The tester changes ``scan_enable`` only after ``scan_clk`` has been low for a full period, and drives ``scan_clk``
at 50% duty. No register is clocked by a change of ``scan_enable``. ``rst_n`` and ``presetn`` are held inactive from
the first shift edge of a load to the last shift edge of its unload. The tester's drive and strobe times for each
group are given in "Chaiya-TFP integration notes", section Scan and the tester.

Items that are in the pipeline during capture edges read the disabled macros and write back what they read once
``test_mode`` falls, so the stream words are undefined after a test mode. Functional traffic after a test mode
needs a core reset first, which clears the memories.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - west
     - descriptor offered
   * - ``desc_data``
     - in
     - 160
     - west
     - descriptor, table below
   * - ``desc_ready``
     - out
     - 1
     - west
     - descriptor taken when ``desc_valid`` and ``desc_ready`` are both 1 at a rising edge of ``clk``
   * - ``time_base``
     - in
     - 64
     - west
     - the switch's full 64-bit time in nanoseconds, never decreasing. The cluster's time stamps count in
       steps of 1,024 ns and are at most 27 bits wide, so it uses bits 36:10, and bits 63:37 and 9:0 are not
       read.
   * - ``verdict_valid``
     - out
     - 1
     - east
     - verdict offered
   * - ``verdict_data``
     - out
     - 40
     - east
     - verdict, table below
   * - ``verdict_ready``
     - in
     - 1
     - east
     - verdict taken when ``verdict_valid`` and ``verdict_ready`` are both 1
   * - ``pclk``, ``presetn``, ``paddr[17:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     -
     - south
     - APB3, with ``paddr[1:0]`` not read, since every access is one 32-bit word
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     -
     - south
     - APB3
   * - ``scan_clk``, ``test_mode``, ``scan_enable``
     - in
     - 1
     - south
     - test clock and mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 170
     - south
     - scan chains, bits 19p+18 to 19p for partition p and 169 to 152 for the top's own chains; ``scan_out``
       is driven low in the RTL until scan insertion

Both handshakes follow the usual valid/ready rules. Once ``verdict_valid`` is 1 the verdict does not change until it
is taken. ``desc_ready`` does not depend on ``desc_valid`` in the same cycle.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 11:0
     - ``frame_handle``
     - returned in the verdict
   * - 59:12
     - ``destination_mac``
     - stream key, hashed
   * - 107:60
     - ``source_mac``
     - stream key when ``CONTROL.source_key`` is 1
   * - 119:108
     - ``vlan_id``
     - stream key, hashed
   * - 122:120
     - ``pcp``
     - priority unless the stream overrides it
   * - 123
     - ``dei``
     - drop eligible, the input colour of a colour-aware meter
   * - 137:124
     - ``frame_length``
     - bytes, charged to the meter and checked against the maximum SDU
   * - 142:138
     - ``ingress_port``
     - 0 to 23, checked against the stream's port mask
   * - 158:143
     - ``sequence_number``
     - R-TAG or HSR sequence number
   * - 159
     - ``sequence_present``
     - the frame carries a sequence number

The stream key is ``{vlan_id, mac}``, 60 bits, where ``mac`` is ``destination_mac`` (802.1CB null stream
identification) or, with ``CONTROL.source_key`` set, ``source_mac`` (source MAC and VLAN stream identification).

The arrival time T of a descriptor is the ``time_base`` value sampled at the clock edge that takes the descriptor.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 11:0
     - ``frame_handle``
     - from the descriptor
   * - 19:12
     - ``stream_slot``
     - slot within the partition, 0 when ``hit`` is 0
   * - 22:20
     - ``partition``
     - partition that handled the frame
   * - 23
     - ``hit``
     - the key was found in the identification table or the overflow table
   * - 24
     - ``forward``
     - 1 when none of bits 27 to 31 and 39 is set
   * - 26:25
     - ``color``
     - 0 green, 1 yellow, 2 red; 0 when the meter did not run
   * - 27
     - ``sdu_discard``
     - ``frame_length`` above the stream's maximum SDU
   * - 28
     - ``port_discard``
     - ``ingress_port`` not in the stream's port mask, or above 23
   * - 29
     - ``meter_discard``
     - red, or yellow with ``drop_yellow``
   * - 30
     - ``duplicate_discard``
     - sequence recovery had seen the sequence number
   * - 31
     - ``rogue_discard``
     - sequence number outside the history window
   * - 32
     - ``take_any``
     - passed as the first frame after a recovery reset
   * - 33
     - ``out_of_order``
     - passed by recovery with a step other than +1
   * - 34
     - ``tagless``
     - recovery stream, frame without a sequence number, passed
   * - 37:35
     - ``priority``
     - the stream's override when enabled, else ``pcp``
   * - 38
     - ``dei``
     - input ``dei``, or 1 when the colour is yellow
   * - 39
     - ``unknown_discard``
     - ``hit`` is 0 and ``CONTROL.drop_unknown`` is 1

Verdicts leave in the order in which their descriptors were taken.
Without contention (``verdict_ready`` high, no management access or sweep in the partition, no locked stream)
a verdict is offered at most 16 cycles after its descriptor was taken.

Frame processing
----------------

Stream identification
~~~~~~~~~~~~~~~~~~~~~

The 64-bit word ``w = {HASH_SEED[15:12], key[59:0]}`` is rotated left by ``HASH_SEED[5:0]`` and run most significant
bit first through CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021), starting from
``{HASH_SEED[15:6], 6'h3f}``, with no reflection and no final inversion. Bits 8:0 of the remainder are the index.
Bits 2:0 select the partition and bits 8:3 the set of its identification table.
The rotation, unlike the starting value, changes which keys share a set, so another seed can resolve a failed insertion.

The overflow table is searched at the same time. A valid entry whose key equals the frame's key takes priority:
the frame goes to the entry's partition with the entry's slot, and that partition does not search its table.
Otherwise the partition compares the four ways of the set. The first valid way (lowest number) whose key matches gives
``stream_slot = {set, way}``. Software keeps keys unique across the table and the overflow table.

Filter
~~~~~~

For a hit, ``sdu_discard`` and ``port_discard`` are computed from the stream's parameters. A frame with either set
goes no further: the meter and recovery state are left as they are, and the colour is green.

Two-rate meter
~~~~~~~~~~~~~~

With ``meter_enable`` set, each frame that passed the filter is metered. Buckets are kept in sixteenths of a byte.
The meter tick is ``T[25:10]`` (1.024 us). With ``s`` the stored stamp:

* ``d = (T[25:10] - s) mod 2^16``, taken as 0 when ``d`` is 2^15 or more;
* ``Tc = min(Tc + cir * d, cbs * 256)`` and ``Te = min(Te + eir * d, ebs * 256)``, and the stamp becomes ``T[25:10]``;
* with ``L = frame_length * 16``: if (``color_aware`` is 0 or ``dei`` is 0) and ``L <= Tc`` the frame is green and
  ``Tc`` loses ``L``; else if ``L <= Te`` it is yellow and ``Te`` loses ``L``; else it is red.

``cir`` and ``eir`` are in sixteenths of a byte per tick (16 bits, steps of 488.3 kb/s up to 32.0 Gb/s),
``cbs`` and ``ebs`` in units of 16 bytes. A red frame, or a yellow one with ``drop_yellow``, is discarded and goes
no further. With ``meter_enable`` clear the frame is green and the meter word is not changed.
The memory clear leaves the meter word at 0 (empty buckets, stamp 0), so software writes the meter word, with full
buckets and the current stamp ``T[25:10]``, before it enables a meter.

Sequence recovery
~~~~~~~~~~~~~~~~~

``recovery_mode`` 0 or 3 passes every frame. Mode 1 is sequence recovery and mode 2 individual recovery, each with
the vector algorithm (``algorithm`` 0) or the match algorithm (``algorithm`` 1). The state is the recovery sequence
number ``R``, the history ``H`` (bit i set when ``R - i`` has been passed) and the timer stamp ``s``.
``H`` = 0 means take-any: the next frame is passed whatever its number. The recovery tick is ``T[36:21]`` (2.097 ms).

A hit frame that passed filter and meter, on a stream with mode 1 or 2:

1. Without a sequence number it is passed with ``tagless`` set, and the state is not changed.
2. If ``H`` is not 0 and ``(T[36:21] - s) mod 2^16 >= reset_timeout``, ``H`` is first cleared (recovery reset).
3. If ``H`` is 0: passed with ``take_any``; ``R`` = the frame's number, ``H`` = 1, ``s`` = ``T[36:21]``.
4. Otherwise, with ``delta = (number - R)`` as a signed 16-bit value and ``N = history_length + 1`` (1 to 32):

   * vector algorithm: if ``delta >= N`` or ``delta <= -N``, ``rogue_discard``. If ``delta > 0``, passed,
     ``H = (H << delta) | 1`` (32 bits), ``R`` = number. If ``delta <= 0`` and bit ``-delta`` of ``H`` is set,
     ``duplicate_discard``. Otherwise bit ``-delta`` is set and the frame is passed;
   * match algorithm: ``delta`` = 0 is ``duplicate_discard``. Any other value is passed, ``R`` = number, ``H`` = 1;
   * a passed frame has ``out_of_order`` set when ``delta`` is not 1.

5. In sequence recovery ``s`` becomes ``T[36:21]`` for every passed frame. In individual recovery it does so for every
   frame that reaches step 4 and is not a rogue discard, so that a path that repeats old frames never lets the timer
   expire, while a path whose numbers have left the window (a talker restart) is reset when the timer runs out.

Counters
~~~~~~~~

Each hit frame adds one to one 16-bit field of its stream's counter word, which wraps:
``passed`` when ``forward`` is 1, ``policing`` for a filter or meter discard, ``recovery`` for a duplicate or rogue
discard. ``out_of_order`` also counts passed frames with that flag.

Idle sweep
~~~~~~~~~~

Each partition visits its streams in turn, one every 32 cycles, in a slot of its own that is ordered with the frames
of its streams. Every stream is therefore visited every 8,192 cycles while the partition is not saturated, and at
least every 2^20 cycles when it is. A visit at time ``t`` refills a metered stream's buckets exactly as a frame with
arrival time ``t`` and no length would, and applies step 2 above to a recovery stream. It uses the stream's words as
they stand when it issues. ``t`` is never later than the arrival time of a frame that is still on its way to the
partition, so a visit changes no verdict while software leaves the stream's words alone. ``time_base`` must advance
by less than 2^24 ns (a quarter of the meter stamp's wrap) between two visits, which any real time base at 900 MHz
does.

A visit between the two writes of a meter word refills the half-written word, and a visit before a change of rate
refills with the old rate. Either changes the next frame's verdict, and section Stream words gives the rules for
such writes.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frames of one stream back to back, one a cycle
     - processed in arrival order, each seeing the state that the one before it left; no stall
   * - frames of different streams in one partition
     - verdicts in arrival order; processing order inside the partition is free
   * - management access to a stream word, ``CONTROL``, ``HASH_SEED`` or an overflow entry, with frames in flight
     - frames taken before the access began (``psel`` rising) see the old value; frames taken after ``pready``
       see the new one; frames in between see either, and each sees one or the other for the whole 32-bit word
   * - management read of a stream's state or counter word with frames in flight
     - the value includes every frame taken before the access began and none taken after ``pready``; frames in
       between, those included are the oldest of them
   * - two management accesses
     - one at a time, in APB order
   * - reorder buffer full (32 frames in flight)
     - ``desc_ready`` goes low; nothing is lost
   * - a partition's contexts full
     - ``desc_ready`` goes low until the partition takes the held descriptor
   * - APB access to a core address during a core reset
     - ``pslverr``
   * - failed table insertion
     - software's own outcome: no free way in the set and no free overflow entry; the key is not placed and its
       frames are verdicts with ``hit`` = 0

Registers
---------

Addresses are byte addresses on ``paddr[17:0]``; bits 1:0 are ignored and every access is 32 bits wide.
Any address not listed completes with ``pslverr`` = 1, has no effect, and reads 0.
Bits that a register does not list (``CONTROL`` 31:2, ``HASH_SEED`` 31:16, ``STATUS`` 31:14 and 7:1,
``OVERFLOW_KEY_HIGH`` 31:28, ``OVERFLOW_TARGET`` 30:11) read 0 and ignore writes.
``ID`` is in the ``pclk`` domain and answers during a core reset. Every other register is in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00000
     - ``ID``
     - RO
     - 0x54465031
     - design identifier
   * - 0x00004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``drop_unknown``, [1] ``source_key``
   * - 0x00008
     - ``HASH_SEED``
     - RW
     - 0
     - [15:0] seed
   * - 0x0000C
     - ``STATUS``
     - RO
     - 0
     - [0] ``ready`` (memories cleared), [13:8] frames in flight (0 to 32), the descriptors taken less the verdicts
       handed over when the read is performed
   * - 0x00010
     - ``DESCRIPTOR_COUNT``
     - RO
     - 0
     - descriptors taken, mod 2^32
   * - 0x00014
     - ``VERDICT_COUNT``
     - RO
     - 0
     - verdicts handed over (``verdict_valid`` and ``verdict_ready`` both 1), mod 2^32
   * - 0x00018
     - ``UNKNOWN_COUNT``
     - RO
     - 0
     - verdicts with ``hit`` = 0 handed over, mod 2^32
   * - 0x00100 + 16 i
     - ``OVERFLOW_KEY_LOW`` i (0 to 15)
     - RW
     - 0
     - [31:0] MAC bits 31:0
   * - 0x00104 + 16 i
     - ``OVERFLOW_KEY_HIGH`` i
     - RW
     - 0
     - [15:0] MAC bits 47:32, [27:16] VLAN ID
   * - 0x00108 + 16 i
     - ``OVERFLOW_TARGET`` i
     - RW
     - 0
     - [7:0] slot, [10:8] partition, [31] valid
   * - 0x20000 + 0x4000 p + 0x40 slot + 4 w
     - stream words (p 0 to 7, slot 0 to 255, w 0 to 11)
     - RW
     - 0 after the memory clear
     - table below

Stream words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - w
     - Word
     - Contents
   * - 0 to 3
     - parameters
     - bits 32w+31 to 32w of the 128-bit parameter word
   * - 4, 5
     - recovery state
     - low and high half of the recovery word
   * - 6, 7
     - meter state
     - low and high half of the meter word
   * - 8, 9
     - counters
     - low and high half of the counter word
   * - 10, 11
     - identification way
     - low and high half of way ``slot[1:0]`` of set ``slot[7:2]``

A write replaces the whole 32-bit word. A management write to a stream word and the frames of that stream are ordered
as the table above says. Words 12 to 15 of a slot are not mapped.

A field that spans the two halves of a 64-bit word (``H``, ``Te``, the way's key) is written in two accesses, and a
frame between them sees one half new. A sweep visit can fall between any two writes (section Idle sweep), so
software writes a meter word only while ``meter_enable`` is 0 and a recovery word other than 0 only while
``recovery_mode`` is 0 or 3, and it writes ``cbs`` and ``ebs`` before the word that sets ``meter_enable``. A change
of ``cir``, ``eir``, ``cbs`` or ``ebs`` while the meter runs applies from the stream's last frame or visit. A
recovery word written with ``H`` other than 0 must carry a stamp that is not ahead of ``T[36:21]`` of the time base when
the write is issued. A visit whose time is behind the stamp clears ``H`` by step 2 of section Sequence recovery, and
the next frame then passes with ``take_any``.

To insert a stream, software writes parameter words 0, 2 and 3 and the state and counter words, then parameter word
1 (which holds ``meter_enable``), then word 10, and last word 11 with the valid bit. To remove one it clears the valid
bit first. Only ``HASH_SEED[5:0]`` changes which keys share a set, so there are 64 distinct groupings. With
``reset_timeout`` = 0 every frame resets recovery, so two copies of one frame both pass with ``take_any``.

Parameter word, 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - ``max_sdu`` (bytes)
   * - 37:14
     - ``port_mask`` (bit n for ingress port n)
   * - 38
     - ``meter_enable``
   * - 39
     - ``color_aware``
   * - 40
     - ``drop_yellow``
   * - 56:41
     - ``cir``
   * - 72:57
     - ``eir``
   * - 88:73
     - ``cbs``
   * - 104:89
     - ``ebs``
   * - 106:105
     - ``recovery_mode`` (0 off, 1 sequence, 2 individual, 3 off)
   * - 107
     - ``algorithm`` (0 vector, 1 match)
   * - 112:108
     - ``history_length`` (window of ``history_length + 1`` numbers)
   * - 123:113
     - ``reset_timeout`` (recovery ticks of 2^21 ns, 0 resets at every frame)
   * - 126:124
     - ``priority_value``
   * - 127
     - ``priority_override``

Recovery word: [15:0] ``R``, [47:16] ``H``, [63:48] stamp.
Meter word: [23:0] ``Tc``, [47:24] ``Te``, [63:48] stamp.
Counter word: [15:0] ``passed``, [31:16] ``recovery``, [47:32] ``out_of_order``, [63:48] ``policing``.
Identification way: [47:0] MAC, [59:48] VLAN ID, [62:60] kept for software, [63] valid.

Partition ports
---------------

The partition is instantiated eight times with no parameter override. Its ports are on its south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - its group's clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``time_now``
     - in
     - 27
     - current time ``T[36:10]``, never later than the arrival of a descriptor still on its way and never earlier
       than the arrival of one already dispatched
   * - ``dispatch_valid``, ``dispatch_ready``
     - in, out
     - 1
     - descriptor handshake; ``dispatch_ready`` comes from a register
   * - ``dispatch_data``
     - in
     - 147
     - table below
   * - ``result_valid``
     - out
     - 1
     - one cycle, no ready: the reorder entry is reserved at dispatch
   * - ``result_data``
     - out
     - 29
     - table below
   * - ``mgmt_request_valid``, ``mgmt_request_ready``
     - in, out
     - 1
     - management handshake, one request outstanding
   * - ``mgmt_request_write``
     - in
     - 1
     - write
   * - ``mgmt_request_address``
     - in
     - 12
     - ``{slot, w}``
   * - ``mgmt_request_data``
     - in
     - 32
     - write data
   * - ``mgmt_response_valid``
     - out
     - 1
     - one cycle, once per request
   * - ``mgmt_response_data``
     - out
     - 32
     - read data
   * - ``mgmt_response_error``
     - out
     - 1
     - word 12 to 15
   * - ``test_mode``, ``scan_enable``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     - the partition's chains; ``scan_out`` is driven low in the RTL until scan insertion

``dispatch_data``: [4:0] reorder tag, [10:5] set, [11] overflow hit, [19:12] overflow slot, [67:20] MAC,
[79:68] VLAN ID, [82:80] PCP, [83] DEI, [97:84] frame length, [102:98] ingress port, [118:103] sequence number,
[119] sequence present, [146:120] arrival time ``T[36:10]``.

``result_data``: [4:0] reorder tag, [12:5] slot, [13] hit, [14] forward (without ``unknown_discard``), [16:15] colour,
[17] SDU discard, [18] port discard, [19] meter discard, [20] duplicate, [21] rogue, [22] take-any, [23] out of order,
[24] tagless, [27:25] priority, [28] DEI.
