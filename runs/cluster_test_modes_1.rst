C3's test modes and the C4 rebuild
==================================

C3's sign-off failed in ``shift`` and ``capture``. The constraint fixes of revision 3 were first run on C3's own
database, and every fix that changes the netlist or placement went into one rebuild of the top, C4.

C3's failing endpoints in shift
-------------------------------

The endpoints below are taken from the sign-off timer's endpoint table of C3's full run in ``shift`` (every
endpoint with negative slack, grouped by start and end, worst slack of each group).

.. code-block:: text

   SS setup, 236 endpoints
     rst_n            -> u_partition_4/rst_n                   1  -1388.9 ps
     rst_n            -> u_partition_5/rst_n                   1  -1363.5 ps
     rst_n            -> u_partition_7/rst_n                   1   -465.6 ps
     rst_n            -> u_partition_6/rst_n                   1   -459.4 ps
     u_dispatch/*     -> u_partition_4/dispatch_data         112   -213.2 ps
     u_management/*   -> u_partition_4/mgmt_request_valid      1   -171.4 ps
     u_dispatch/*     -> u_partition_5/dispatch_data          87   -158.2 ps
     u_management/*   -> u_partition_5/mgmt_request_valid      1   -145.1 ps
     u_dispatch/*     -> u_partition_5/time_now               18    -77.1 ps
     u_dispatch/*     -> u_partition_4/time_now                5    -75.6 ps
     u_management/*   -> u_partition_4/mgmt_request_address    6    -36.5 ps
     u_dispatch/*     -> u_partition_5/dispatch_valid          1    -25.5 ps
     u_dispatch/*     -> u_partition_4/dispatch_valid          1    -14.5 ps
   SS hold, 38 endpoints
     scan_in[*]       -> u_partition_5/scan_in                19   -165.7 ps
     scan_in[*]       -> u_partition_4/scan_in                16   -125.0 ps
     scan_in[*]       -> u_reorder/*                           2    -25.2 ps
     scan_in[*]       -> u_stream_hash/*                       1     -8.9 ps
   FF setup, 2 endpoints
     rst_n            -> u_partition_4/rst_n                   1   -517.6 ps
     rst_n            -> u_partition_5/rst_n                   1   -493.2 ps
   FF hold, 40 endpoints
     scan_in[*]       -> u_partition_5/scan_in                19   -128.9 ps
     scan_in[*]       -> u_partition_4/scan_in                19    -92.0 ps
     scan_in[*]       -> u_reorder/*                           2     -5.6 ps

Only four setup endpoints start at ``rst_n``. The other 232 are the partition model's functional inputs, launched in
group 1 (dispatch and management) and checked in groups 2 and 3, whose model keeps their checks in ``shift``. The
hold misses are scan ports timed against an on-chip group arrival, worst in group 2, which has no top register.

Constraints on C3
-----------------

The shift SDC now disables the partition model's checks from ``clk`` to every input but ``scan_in``, holds both
resets at 1 by the tester's rule, and times every port against one virtual copy of ``scan_clk`` per group at the
tester's drive and strobe times. The capture SDC disables the SI checks of the scan flops and the model's checks on
``scan_in``. Both move the gating hold check of the shift gates of groups 2 and 3 to the edge on which their latch
opens. ``signoff run signoff/tfp_cluster.toml --only timing`` on C3's database, with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Item
     - C3, full run
     - C3, revision 3's constraints
   * - setup, ``shift``
     - -1.389 ns at SS (236 endpoints)
     - +1.678 ns at SS, +1.256 ns at FF
   * - hold, ``shift``
     - -165.7 ps at SS (38 endpoints)
     - +25.0 ps at SS, +2.4 ps at FF
   * - output setup and hold, ``shift``
     - met against the group arrival
     - +1.070 ns and +1.320 ns at worst
   * - hold, ``capture``
     - -52 ps at SS, ``scan_in[164]`` to an SI pin
     - -5.5 ps at FF, ``time_base[36]`` to the time-base register (1 endpoint)
   * - gating hold of groups 2 and 3
     - not reported
     - +29.1 ps at FF in ``capture`` (``signoff``) and in ``shift`` (stagger script)

.. code-block:: text

   setup/shift/FF pass 1.2558 ns (at least 0), scan_in[135] to u_partition_7/scan_in[2]
   hold/shift/FF pass 0.002414 ns (at least 0), u_apb_target/prdata[25]$_SDFF_PP0_/QN to u_management/mgmt_request_data[10]$_DFFE_PP
   output_hold/shift/FF pass 1.32 ns (at least 0), u_reorder/verdict_data[34]$_SDFFE_PN0P_/QN to verdict_data[34]
   gating_hold/capture/FF pass 0.029063 ns (at least 0), u_clock_control/g_shift[2].u_latch/Q to u_clock_control/g_shift[2].u_gate/B
   hold/capture/FF fail -0.005504 ns (at least 0), time_base[36] to u_ingress/time_now_base[26]$_DFF_P_/D; 1 of 5594 endpoints miss

The same run fails ``sdc`` on the scan and functional ports in ``shift``, since the locked port limit counts 0 to 30%
of the period from the mean register arrival. A tester drives at a fixed time from ``scan_clk`` at its pin, and group
1's edge lies about 1.8 ns after the pin at SS and 0.9 ns at FF, so no such time meets that window at both corners.
The item is listed in ``signoff/pending`` as a limit that misstates the requirement. The early run, which CI makes,
reads the tester's times as written and fails the same two items, listed there too.

Without the multicycle on groups 2 and 3, the timer pairs their latch opening at a rising edge of ``scan_clk``
(4000 ps) with their gate clock's fall at 0 ps, so the check passes by a period:

.. code-block:: text

   4000.0 4000.0   clock scan_clk' (fall edge)
                     4157.3   data arrival time
                 0.0    0.0   clock scan_clk' (fall edge)
                      128.2   data required time
                     4029.1   slack (MET)

With it, the required time is 4128.2 ps and the slack +29.1 ps at FF, as for groups 0 and 1 (+39.6 ps). The stagger
script on C3 with its SPEF at FF reports the four checks, and fails with group 2's gate disabled
(``STAGGER_DROP_GATE=2``):

.. code-block:: text

   shift gate  gating setup ps  gating hold ps
            0           1672.8            39.6
            1           1672.2            40.1
            2  no clock-gating check
            3           1687.4            29.2
   STAGGER FAIL: a gap is under 500.0 ps, a group holds more than 30.0% of the scan flops, or a shift gate misses its gating check

Structure and crossings on C3 with the new ``[[allow]]`` entries (8 latches of the clock control, 39 unread input
bits) and the ``[[crossing]]`` entry for the partitions' scan inputs: both checks pass.

Zero-delay shift simulation
---------------------------

A copy of ``signoff``'s zero-delay simulation of C3's final netlist, with a check that compares every top chain
flop's SI value before each shift edge with its state after it, found no flop that loses or repeats a bit in any of
the 18 top chains. Chains 152 to 157 fail and 158 to 169 pass. The failing six hold 211 flops each. ``SDFH`` has
only ``QN``, so a chain of odd length inverts, and the testbench accepts only ``scan_in`` uninverted. The project's
scan simulation passed because it expects each chain's traced inversion. With those six chains made even or ended
on an inverter in the copy, the test passes from every start. The flow now cuts the top's chains at even counts and
ends a chain left odd on an inverter. The partition's 205-flop chains invert too, but the testbench never sees them,
since the partitions are simulated from their RTL, whose ``scan_out`` is tied low.

Reset rule and tester times
---------------------------

The scan simulation drives and strobes each chain at its group's tester times and fails ``reset_static`` when a reset
falls between the first load edge and the last unload edge. On C3's final netlist it passes all items (12 min 21 s)
and, with ``--pulse-reset``, fails only that one:

.. code-block:: text

   PASS reset_static: rst_n and presetn at 1 from the first load edge at 28.000 ns to the last unload edge at 4457.440 ns
   FAIL reset_static: rst_n low at 1788.000 ns, between the first load edge at 28.000 ns and the last unload edge at 4457.440 ns

The testbench's shift runs pass, and ``+test=shift +pulse_reset_in_shift`` ends in
``BENCH FAIL shift: reset asserted in scan shift (rst_n 0, presetn 1)``.

C4: the partition's abstract
----------------------------

C4 was first placed and given its clock tree on the partition's current abstract, whose M5 obstruction has a window
at each of the 329 signal pins, cut at the narrow M5 spacing (0.024 um at the sides, 0.04 um at the end). Global
route then stopped in its pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_partition_0/clk (tfp_partition).
   [ERROR DRT-0073] No access point for u_partition_1/clk (tfp_partition).
   Error: global_route.tcl, 121 DRT-0073

The router names only the first pin without access in each of the two orientations. With the partitions' ``clk``
disconnected it names ``dispatch_data[0]`` instead, and the error stayed with the power straps near the pin removed,
with the clock nets' layer range lifted and with the column nets made signal nets. So no window gave access. The
obstruction's slabs are wide metal, and M5's spacing table asks 0.072 um from metal wider than 0.025 um. C3 had
routed to 0 markers with its pins inside an unbroken obstruction, so the abstract now keeps it unbroken, and C4 was
placed again from its floorplan on that abstract. Pin access then passes for all 536 unique instance patterns.

C4's first build, lost
----------------------

C4's first build reached detailed route on that abstract, with these stage times on this machine: partition views
2 min 48 s, placement 27 min 33 s (global placement 19 min), clock tree about 8 min, global route 18 min 57 s (pin
access 6 min). Global route gave 0 overflow, setup +1.0 ps and hold +10.0 ps; the partitions' ``clk`` pins lay at
311.8 to 328.8 ps at SS; the stagger gaps on the tree's database with placement parasitics were 597.6 ps at SS and
559.6 ps at FF at least, and the gating hold of all four shift gates about 29 ps at FF. The ``scan_clk`` trunk ran
169.8 um to its six loads, and 38 ports were buffered after the scan stitching. The router's first iteration left
15,158 markers (C3: 15,842). The machine was replaced during the detailed route, and build/ went with it, so C4 has
no routed database from that build. The build was started again from a clean build/ by ``make signoff`` (below).
