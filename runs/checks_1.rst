K1: the project's own checks on the routed partition and the unrouted top
==========================================================================

The scripts of ``scripts/checks.mk`` were run on the routed partition (P3 and P4) and, for want of a routed top, on
the top's placed and global-route databases. Every script exits with 1 on a miss and with 2 when it cannot run.

Four-state reset simulation
---------------------------

``make four-state`` runs the top's RTL in Icarus with the SRAM models and the kit's models of the seven cells that the
RTL instantiates. It samples ``desc_ready``, ``verdict_valid``, ``scan_out``, ``pready`` and ``pslverr`` every cycle
after power-on, through a core reset in mid-traffic, an APB reset in mid-access and both together, and the verdict and
read data whenever they are valid. Icarus 13 does not parse the concurrent assertion in ``tfp_management``, so the
run-time copy leaves it out.

.. code-block:: text

   PASS power_on: 572 samples of desc_ready, verdict_valid, scan_out, pready and pslverr with 0 unknown; 28 valid verdicts and APB responses with 0 unknown data
   PASS core_reset: 542 samples of desc_ready, verdict_valid, scan_out, pready and pslverr with 0 unknown; 23 valid verdicts and APB responses with 0 unknown data
   PASS apb_reset: 220 samples of desc_ready, verdict_valid, scan_out, pready and pslverr with 0 unknown; 18 valid verdicts and APB responses with 0 unknown data
   PASS both_resets: 469 samples of desc_ready, verdict_valid, scan_out, pready and pslverr with 0 unknown; 10 valid verdicts and APB responses with 0 unknown data

Seen failing: a run-time copy of ``tfp_reorder.sv`` without the reset of ``verdict_valid`` gave
``UNKNOWN power_on verdict_valid at 32.248 ns`` and exit 1.

Scan simulation
---------------

``make scan-sim-partition`` and ``scan-sim-cluster`` simulate the final netlist in Icarus with the kit's RVT models
(copied under ``build/`` with the LVT and SLVT names, 20 ps on flop outputs) and the SRAM models. The script checks
that every net has one driver, traces each chain, measures its length with a marker, shifts a random pattern through
and back, checks every flop's loaded value, then drops ``scan_enable`` after ``scan_clk`` has been low a full period,
gives one capture edge, and compares the unloaded values with each flop's D input before the edge. At the top it also
counts the edges at each group root and checks their phases. Bits from SRAM outputs are unknown and left out (298 in
the partition), the delay line is modelled at 60 ps a stage, and the capture prediction comes from the same
simulation's D inputs.

On P3's netlist the driver check failed on the port nets (21 undriven and 21 doubly driven), the fault that the
last stage of P4 mends; every other item passed there: 11 chains of 205 and 8 of 206, 12,217 bits shifted with no
error, 3,903 flops loaded, 777 bits changed at capture with no mismatch, 3,605 bits unloaded with no mismatch. The
figures on P4's netlist are in the run table.

At the top, on the global-route netlist with P3's partition netlist, the 18 top chains passed and the 152 partition
chains failed through the same port fault. With a run-time copy of the partition netlist whose port nets were mended
(a diagnosis only), every item passed: 170 chains of 204 to 212 flops, 3.92% apart, 112,370 bits shifted, 34,954 flops
loaded, 6,833 bits changed at capture, 32,587 bits unloaded, group edges 0 on entry and one a shift cycle, phases 0,
0.9, 2.0 and 2.9 ns.

Seen failing: a copy of the partition netlist with one flop's ``SE`` tied low gave ``FAIL flush: no marker at
scan_out [13]`` and exit 1.

Final checks
------------

``make checks-partition`` runs the floorplan check and ``scripts/check_final.tcl`` on ``6_final.odb``. On P4:

.. code-block:: text

   PASS utilization: 54.8% with the unspent hold budget (53.2% placed), target 54% +- 2
   PASS aspect: die 154.332 x 102.870 um, 1.500
   PASS routing_layers: MAX_ROUTING_LAYER M6, 0 shapes above it
   PASS chains: 19 chains of 205 205 206 205 206 205 205 206 205 206 205 206 205 205 206 205 206 205 206 flops
   PASS hold_buffers_partition: 2048 hold buffers, 209.0 of 3659.2 um2 of cells, 5.71%, limit under 8%
   PASS slvt_partition: 2722 of 24335 cells SLVT, 11.19%, limit 32%

The floorplan check used to crash on a routed database (``dbWire`` has no ``getShapes``) and to undercount chains,
because ``scan_chain_lengths`` in ``flow/common/scan.tcl`` follows only the last buffer on a net; it now reads wires
with the decoder and traces chains through buffers and inverters (``scripts/chains.tcl``). Seen failing: a copy of the
partition database swapped to SLVT gave ``FAIL slvt_partition: ... 74.24%``.

On the top's global-route database ``checks-cluster`` passed hold buffers, SLVT, group shares, chains, channels and
aspect, and failed ``pins_inside_die`` (the ``clk`` pin reaches 0.1 um below the die) and ``routing_layers`` (no
detailed routing).

Flat timing
-----------

``make flat-timing`` reads the top's netlist and SPEF with each partition read from its own netlist and SPEF
(``read_spef -path``), one session for each mode and corner, and reports setup and hold and, in ``func``, core clock
insertion and skew over the top's and the partitions' registers and SRAMs. It has run only on the placed top
without parasitics, where it failed as it should (``FAIL parasitics_func_fast: 2128 drivers with loads lack
parasitics``). It has no figure on a routed design yet.
