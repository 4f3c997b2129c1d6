S1: ``make signoff`` from an empty build/
=========================================

``make signoff`` was started at commit 77752a5 with build/ empty (a link to an empty folder outside the
checkout), on this machine's 15 cores. Each stage's wall time is from build/signoff_times.log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Commit of the stage's scripts
   * - ``partition-final`` (synthesis to GDS)
     - 2,927 s
     - 77752a5
   * - ``partition-views`` (one corner a session)
     - 137 s
     - 77752a5
   * - ``cluster-place`` (first start, discarded: see below)
     - 1,033 s
     - 77752a5
   * - ``cluster-place``
     - 887 s
     - 0595786
   * - ``cluster-cts``
     - 262 s
     - 0595786
   * - ``cluster-grt``
     - 580 s
     - 0595786

The partition repeats P5
------------------------

The partition's full runs on this build, with ``--record`` and three jobs each, beside the top's placement:

.. code-block:: text

   SIGNOFF PASS tfp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfp_partition_shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

They took 2,390 s and 2,151 s. Every recorded figure equals P5's, so runs/signoff.csv is unchanged: setup
+12.4 ps at SS, hold +1.7 ps at FF, 3,596.5 um2 of cells, 179,766 um of wire, 39.9 mW in ``func`` and 17.2 mW
on the shift workload, and IR drop 0.345% (VDD) and 0.347% (VSS) in ``func``, 0.116% and 0.117% in ``shift``,
each at ``g_state_word[2].g_half[1].u_state.u_macro``.

The first start chose the placed partition's views
--------------------------------------------------

The top's clock structure stopped converging in its first start:

.. code-block:: text

   [INFO FLW-0956] partition pins at 2671.3 ps at the slow corner, quarter registers aimed at 2824.3 ps, 2804.3 to 2864.3 ps
   [INFO FLW-0943] clkdly_quarter_0_0: 2162.4 ps short of 2824.3 ps, 39.8 ps a delay cell

C4's first build had the partition pins at 311.8 to 328.8 ps. The top's whole flow had read
``build/cluster/views``, the early views that ``cluster-views`` writes from the placed partition, whose ``clk``
pin carries 1,345 fF of unbuilt tree (9.8 fF in the routed partition's view). The make fragment picks the routed
partition's views when they exist, but ``make signoff`` evaluated that choice once, at its start with build/ empty,
and exported it to every stage. Each stage now runs without the exported choice and makes its own, and
``cluster-synth`` stops when the routed partition's views exist while others are given (seen to fail with a
folder of other views). The top was started again from ``cluster-place`` (``make signoff
SIGNOFF_FROM=cluster-place``) on the routed partition's views.

At the tree and global route
----------------------------

.. code-block:: text

   [INFO FLW-0956] partition pins at 329.1 ps at the slow corner, quarter registers aimed at 482.1 ps, 462.1 to 522.1 ps
   setup slow: worst 1.0 ps, total 0.0 ps
   hold fast: worst 10.0 ps, total 0.0 ps
   Total         14810637       1108345            7.48%             0 /  0 /  0

Global route has no overflow, and its slack equals that of C4's first build (setup +1.0 ps, hold +10.0 ps), so
this is C4 again from the same inputs.
