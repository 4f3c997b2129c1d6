C2: top scan chains, group clock trees and global route
=======================================================

The top was synthesized with the new scan ports, placed against the placed partition's views and taken through
its clock tree and global route against the routed partition's views (P4's LEF pins equal the placed abstract's).
Detailed routing was started and did not finish in the session.

Scan chains
-----------

The flow counts the top's scan flops in each stagger group and cuts each group into chains of the partition's
length (3,903 / 19 = 205.4 flops).

.. code-block:: text

   [INFO FLW-0927] group 0: 1478 top scan flops, 7 chains (partition chains 205.4 flops)
   [INFO FLW-0927] group 1: 824 top scan flops, 4 chains (partition chains 205.4 flops)
   [INFO FLW-0927] group 2: 0 top scan flops, 0 chains (partition chains 205.4 flops)
   [INFO FLW-0927] group 3: 1428 top scan flops, 7 chains (partition chains 205.4 flops)
   [INFO FLW-0929] chains: 18 top, 211/211/211/211/211/211/212/206/206/206/206/204/204/204/204/204/204/204 flops; partition 205/206 flops; spread 3.9%

``scan_in[152]`` to ``[158]`` are group 0, ``[159]`` to ``[162]`` group 1 (``[159]`` takes the 91 APB-domain
flops first) and ``[163]`` to ``[169]`` group 3. The flow stops when a chain is over 600 flops or the spread over
both levels passes 5%; with a partition netlist holding a third of its flops it stopped with "chain lengths from 68
to 212 flops". The 340 scan ports stand on the south edge in the two channels beside the centre.

Clock trees
-----------

The tree builder ran on SLVT ``BUFx12f`` with the clock-control cells locked in place. Its 41 delay buffers above the
group roots were removed, since they delayed the partitions too, and each group was balanced below its root. Each
pair of partitions hangs on a column buffer of its group.

.. code-block:: text

   [INFO FLW-0949] group 0 slow: partition pins 447.0 ps (registers inside about 620.0), registers 610.0 to 643.4, mean 628.7 ps
   [INFO FLW-0949] group 1 slow: partition pins 400.6 ps (registers inside about 573.6), registers 568.8 to 594.8, mean 579.7 ps
   [INFO FLW-0949] group 2 slow: partition pins 446.1 ps (registers inside about 619.1)
   [INFO FLW-0949] group 3 slow: partition pins 535.4 ps (registers inside about 708.4), registers 603.1 to 614.8, mean 609.7 ps

Adding the partition's own register insertion (153 to 190 ps at SS, 82 to 102 ps at FF), the core clock reaches its
registers from 553.6 to 725.3 ps at SS, so insertion is 725 ps against 595 and the skew 172 ps against 100. At FF the
skew is 102 ps. The group roots themselves arrive at 225 to 362 ps, because each root multiplexer (``AO22x2``)
drives its tree head and the first stretch of the partition branch directly, and the branches to columns 0 and 3
run about 300 um, which puts group 3's partitions about 100 ps late. The next run needs a buffer at each root, a
faster partition branch and a shorter path to group 3's root.

Shift stagger
-------------

.. code-block:: text

   stagger at fast, scan_clk period 4000 ps, 34954 scan flops (3903 in each partition)
   group  first ps  last ps  scan flops  share
       0     140.3    234.0        9284  26.6%
       1     682.1    868.2        8630  24.7%
       2    2130.6   2218.1        7806  22.3%
       3    2652.3   2868.8        9234  26.4%
   0 -> 1    448.1
   2 -> 3    434.2
   STAGGER FAIL: a gap is under 500.0 ps or a group holds more than 30.0% of the scan flops

At SS every gap passes (the smallest is 1 to 2, 533.0 ps). At FF the 15-stage delay line gives about 542 ps, which
leaves 42 ps for a group's own spread, and the partition's internal spread alone is about 53 ps. Raising
``DELAY_STAGES`` to 17 gives about 614 ps at FF, but the delayed groups' spreads at SS (366 and 421 ps) must shrink at
the same time, or the gaps 1 to 2 and 3 to 0 fail at SS. The delay line was therefore left at 15 stages until the
groups' trees are balanced in ``shift`` as well.

Repair and global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
   * - Setup WNS / TNS at SS (ps)
     - +10.9 / 0
     - +0.8 / 0
   * - Hold WNS at FF (ps)
     - +9.5
     - +10.0
   * - Hold buffers of the top
     - 172.6 um2, 3.88%
     - 179.9 um2, 4.01%
   * - SLVT share of the top's cells
     - 26.0%
     - 25.9%
   * - Overflow
     -
     - 0 on every layer

The project's final check on the global-route database passes hold buffers (3.95% at the top, 5.54% over both
levels), SLVT (25.89% and 12.98%), group shares, chains, channels (11.988 um) and aspect (2.000), and fails
``pins_inside_die``: ``place_pin`` centres the 0.2 um ``clk`` pin on the die's edge, so it reaches 0.1 um outside.

Detailed routing
----------------

``make cluster-route`` with eight threads, sharing the machine with the partition's runs, ended its first pass after
67 minutes with 15,240 violations and was at 13,991 a tenth into the second when the session's runs were stopped.
The cause of that count was not found. No routed top, GDS or routed picture exists yet, and no sign-off check that
needs them has run on the top. The clock-tree stage of this run was resumed by hand from the flow's own snapshot
after a fault in the script (dummy buffers of the tree builder without an output net), which the committed script
fixes; ``make cluster-cts`` has not been run again end to end.
