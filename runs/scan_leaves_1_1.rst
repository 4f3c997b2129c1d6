Release 1.1's scan chains against its clock leaves
===================================================

Read before the chains change, on release 1.1's databases (its clean build of commit b9d760b), with
``scripts/scan_leaves.tcl`` through ``make partition-scan-leaves`` and ``make cluster-scan-leaves``. The script traces
each chain from its ``scan_in`` to its ``scan_out``, groups the scan flops by the cell that drives their clock pin
(the leaf), counts the Q to SI links that join two leaves, and counts the hold cells by class, a scan-path cell by
what drives its chain: a flop (``q_to_si``) or a scan port (``port_to_si``, the path from a port to its first flop or
to a partition's ``scan_in``). Where a database is from before hold repair and a mode's SDC is given, it also reads
the fast-corner hold slack at each SI pin with placement parasitics. The excerpts below are the reports as written
(the per-chain lines left out).

1. Partition
------------

The final database (``6_final.odb``):

.. code-block:: text

   leaves: 312, driving 3903 scan flops; flops per leaf 4 to 25, median 11; leaf cells: BUFx12f 312
   chains: 19, 3884 Q to SI links between flops, 2437 of them join flops of different leaves (62.7%)
   hold cells: 2048, 209.0 um2; by class: q_to_si 1922, port_to_si 13, other_si 0, input_port 103,
     from_partition 0, to_partition 0, output_port 0, top 10

The tree-stage database: release 1.1 keeps none, since its tree stage repairs hold in the session that builds the
tree. The stage of the release 1.2 flow writes one (``4_0_tree.odb``) after the tree and the macro branch and before
the restitch; it was run on release 1.1's placed database (``3_place.odb``, the same file by SHA-1), with release
1.1's tree and macro-branch scripts unchanged, and reported the same macro lead as release 1.1's tree stage (line
FLW-0941: 36.6 ps at the slow corner, 13.5 ps at the fast one). A copy of that database, read with the functional
SDC, in which the tree stage repairs hold to its 10 ps margin:

.. code-block:: text

   Q to SI hold slack at the fast corner with func.sdc, placement parasitics, before repair (ps); under the
     repair margin of 10 ps:
     one leaf    1447 paths: least   12.3, median   16.1, most   65.4;     0 under the margin,     0 under 0
     two leaves  2437 paths: least  -12.6, median    4.8, most   64.6;  1878 under the margin,   460 under 0

Release 1.1's tree stage put 1,878 hold cells on scan inputs (its ``4_hold.rpt``: "scan_input 1878, logic 117"),
as many as there are links between leaves under the margin, and none of the 1,447 links inside one leaf is under
it (the least clears it by 2.3 ps). That confirms the cause: the scan hold cells stand on the joins between leaves,
which the location stitch makes at 62.7% of the links. A chain ordered by leaf joins two leaves about once a leaf,
about 330 times for 312 leaves and 19 chains, against 2,437; at release 1.1's rate of 1,878 cells on 2,437 joins
that leaves about 250 scan cells at the tree stage, an expected saving of about 1,600 of the 1,922 scan cells of
the final partition (more where the later leaf can come first at a join), or about 12,800 over the eight partitions.

2. Top
------

The final database (``6_final.odb``):

.. code-block:: text

   leaves: 344, driving 3730 scan flops; flops per leaf 5 to 27, median 9; leaf cells: BUFx12f 344
   chains: 18, 3712 Q to SI links between flops, 2196 of them join flops of different leaves (59.2%)
   hold cells: 1677, 171.1 um2; by class: q_to_si 1062, port_to_si 0, other_si 0, input_port 278,
     from_partition 0, to_partition 0, output_port 0, top 337

The 1,062 scan cells all stand on Q to SI paths between top flops; none stands on a path from a scan port. The
top's snapshot after the tree builder (``4_1_pre_repair_hold_setup.odb``) is from before the tree stage's own
arrival work (the quarter heads' delay cells, the late gates, the APB domain's delay), so its arrivals are not the
ones the restitch reads; read with the functional SDC, which repairs the scan paths to the shift mode's margin of 7
ps at global route:

.. code-block:: text

   Q to SI hold slack at the fast corner with func.sdc, placement parasitics, before repair (ps); under the
     repair margin of 7 ps:
     1 paths have no hold check in this mode
     one leaf    1516 paths: least   12.5, median   17.8, most   44.9;     0 under the margin,     0 under 0
     two leaves  2195 paths: least -108.2, median    9.2, most  101.2;   467 under the margin,   71 under 0

Again no link inside one leaf is under the margin. The cells that the top's global route and repair stage added on
scan paths (1,062) follow the joins too; a leaf-ordered top chain joins leaves about 360 times against 2,196.
