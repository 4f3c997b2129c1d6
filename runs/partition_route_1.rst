P3 and P4: partition routed with 19 chains
==========================================

The partition was taken from synthesis to GDS twice with ``CONTEXTS`` = 12 and the new scan ports (19 chains of
205 and 206 flops). Both runs built the clock tree with the eight macros on a branch of their own, repaired setup at
both corners and hold in ``func`` after the tree and at global route, and routed on M1 to M6 with no overflow and no
router markers. P3 was the first run with the core's M5 straps at a 2.7 um pitch (5.4 um before).

P3: IR drop and one setup miss
------------------------------

``signoff run --only timing,layout`` on P3 failed two checks.

.. code-block:: text

   FAIL slack  setup/func/SS: -0.001097 ns, mgmt_slot[4]$_DFF_P_/QN to stage7_payload[61]$_DFF_P_/D; 1 of 9085 endpoints
   FAIL ir     drop/VDD: 0.53357 % (at most 0.4), 3.73 mV at clkbuf_leaf_96_clk_regs (125.874, 10.53)
               drop/VSS: 0.69486 % (at most 0.4), 4.86 mV at clkbuf_leaf_96_clk_regs (125.874, 10.26)

The worst nodes lay in the rows directly under and over the identification SRAM. The grid's macro halo is 1.0 um,
but the rows were cut only 0.54 um from the macros, so those rows lay inside the halo, where no strap is drawn, and
their 0.018 um rails were fed from one end over the SRAM's 33 um. The macro clock buffers, 2.5 um of rail from the
nearest strap, were the second hot spot. For P4 the rows keep 1.08 um from every macro
(``MACRO_ROWS_HALO_Y``), and each macro clock buffer is placed on the first strap pair outside the halo. signoff's own
IR script on P4's tree database, with P3's cell powers, then read 0.35% on both rails, with the worst node at the
regfile supply pins.

The setup miss of P3 was mended by a last stage (``flow/partition/eco.tcl``) that swaps cells of paths under a 3 ps
margin to SLVT in a session of its own: ten cells took P3 from -1.1 to +9.1 ps. P4 needed no swap.

Two faults of the flow were found on the way. ``buffer_port`` gave a buffered port a new net and left the port's
name on the net behind the buffer, so the written netlist drove ``scan_in``, ``scan_enable`` and ``test_mode`` from
inside (signoff's structure check and the scan simulation both saw 21 undriven and 21 doubly driven nets). The last
stage now gives the 40 port nets their ports' names back (``FLW-0971``). A first version of that stage extracted
parasitics ahead of the write of ``6_final.odb``, which dropped the router's patches: LVS found four M2 shapes of the
database missing from the GDS, and the routing check found end-of-line markers. Extraction now runs in its own
session, and LVS passes on P4.

P4 figures
----------

.. code-block:: text

   FLW-0971 40 port nets take their port's name
   FLW-0970 setup ECO: 0 cells to SLVT; setup 11.7 to 11.7 ps at the slow corner, hold 0.6 to 0.6 ps at the fast one
   FLW-0960 detailed route: 0 markers
   slow registers  3903 pins  insertion min  186.1 mean  203.2 max  219.5 ps  skew  33.5 ps
   slow macros ahead of the registers' mean by 46.7 ps
   fast registers  3903 pins  insertion min   93.3 mean  102.0 max  109.1 ps  skew  15.8 ps
   fast macros ahead of the registers' mean by 20.1 ps
   Startpoint: scan_in[16] (input port clocked by core_clk)
   Endpoint: stage12_recovery[35]$_DFF_P_
             0.6   slack (MET)
   PASS hold_buffers_partition: 2048 hold buffers, 209.0 of 3659.2 um2 of cells, 5.71%, limit under 8%
   PASS slvt_partition: 2722 of 24335 cells SLVT, 11.19%, limit 32%
   PASS chains: 19 chains of 205 205 206 205 206 205 205 206 205 206 205 206 205 205 206 205 206 205 206 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Setup WNS / TNS at SS, flow (ps)
     - -1.1 / -1.1
     - +11.7 / 0
   * - Setup WNS at SS, signoff (ps)
     - -1.1
     - +12.4
   * - Hold WNS at FF, flow / signoff (ps)
     - +4.6 / +4.8
     - +0.6 / +1.7
   * - Overflow, router markers
     - 0, 0
     - 0, 0
   * - Cell area without fill (um2)
     - 3,659.9
     - 3,659.2
   * - Hold buffers
     - 211.6 um2, 5.78%
     - 209.0 um2, 5.71%
   * - SLVT share of cells
     - 11.1%
     - 11.2%
   * - Utilization, outline
     - 53.2%, 154.332 x 102.870 um
     - 53.2%, 154.332 x 102.870 um
   * - Register insertion at SS / FF, mean (ps)
     - 201.7 / 101.3
     - 203.2 / 102.0
   * - Register skew at SS / FF (ps)
     - 36.7 / 20.1
     - 33.5 / 15.8
   * - Macro lead at SS / FF (ps)
     - 41.5 / 16.6
     - 46.7 / 20.1
   * - IR drop VDD / VSS, func
     - 0.534% / 0.695%
     - 0.35% / 0.35%
   * - IR drop VDD / VSS, shift variant
     - not run
     - 0.12% / 0.12%

The macros lead the registers by 46.7 ps at SS, inside the plan's 40 to 50 ps, but by only 20.1 ps at FF, since
the branch's wires do not scale with the corner. No macro input needed a hold buffer, so the lead was left as it is.

Hold at FF is 0.6 ps in the flow and 1.7 ps in signoff, at ``scan_in`` port paths. Flat timing at the top is
expected to read a few picoseconds worse than the partition alone, so this margin is small.

Full sign-off of P4
-------------------

``signoff run signoff/tfp_partition.toml`` passed 27 checks and failed only ``record``, because
``runs/signoff.csv`` held no layout figures yet:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2404 s
   PASS  drc          3 of 3 items passed, 2755 s
   PASS  gatesim      20 of 20 items passed, 2997 s
   FAIL  record       8 of 9 items passed, 0 s
           fail listed: 11 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, excepted_endpoints, exceptions and 6 more
   figures: ... die_area_um2=15876 core_area_um2=15600 cell_area_um2=3596.5 wire_length_um=1.7977e+05 power_mw=39.875 period_ns=1.111 setup_slack_ns=0.012388 hold_slack_ns=0.001654

The IR drop is 0.35% on both rails at 39.9 mW, against 0.4%. The SRAMs' power is only what their Liberty and the
specification's figures give, so power and drop are estimates. The drc check ran the deck on 36 of the die's 176
windows, as signoff does by default. The shift variant (``signoff/tfp_partition_shift.toml``) first failed its power
check because the shift run drove the core clock at 1.111 ns while the mode signs off at 4 ns; it now passes the
bench ``+period_ns=4.0`` and takes power over the shift phase, and reads 0.12% of drop on both rails. Its full run
then passed 27 checks and failed only ``record``, for want of a row in ``runs/signoff.csv``.

A second full run with ``--record`` wrote the 18 figures to ``runs/signoff.csv`` and ended with
``SIGNOFF PASS tfp_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``.
