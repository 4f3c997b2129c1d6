APB reset at the APB port (C14)
===============================

``pready`` could complete an APB access at a ``pclk`` edge while ``presetn`` was low. The RTL is mended, and the
mend is put on C13's routed top as one ECO, which gives the top C14. The partition P8 does not change. C14 is judged
by whole ``--record`` runs of ``tfp_cluster`` and ``tfp_cluster_shift``. The starting point is the development build
P8/C13 (``reset_ir_1.rst``); release 1.1 (commit b9d760b) stays the release.

1. Cause and fix (commit c7fa5a2)
---------------------------------

``tfp_apb_target`` drove ``pready`` from a register with a synchronous reset. The APB reset synchronizer's output
asserts at once, but it reached ``pready`` only at the next edge. When ``presetn`` fell between two edges in a cycle
with ``pready`` high, the access therefore completed at the next edge inside the reset, and was not abandoned. The
core reset's handshake outputs had the same cause, mended in commit f81ca1b. ``pready`` is now its register,
``pready_held``, ANDed with the APB reset as the target sees it. The target's own logic keeps using the register, so
the change is one AND gate.

The other output ports of both levels were searched for the same cause. The core reset's six handshake outputs
were already mended, and ``prdata``, ``pslverr``, ``verdict_data``, ``result_data`` and the management response
words count only while their handshake output is high. No other port has the cause.

The path from the APB reset synchronizer through the gate to ``pready`` is timed. It has the APB port's whole
budget, and the top's constraints set no exception on it.

2. The test that failed before the fix
--------------------------------------

``apb_reset_1/tests_before.txt`` holds the lines. The locked testbench checks, before each rising edge of ``pclk``
after the first release and outside the test modes, that ``pready`` is 0 while ``presetn`` is 0. No run asserted
``presetn`` in a cycle with ``pready`` high, so every run passed that check on the old RTL. A new case had to do it.

The bench has twelve runs at most (the sign-off command's rule), and a thirteenth run, ``apb_reset``, was refused by
the ``design`` check ("13 runs (at most 12)"). The case therefore ends the run ``status`` (``model/gen_cases.py``,
``apb_reset_with_pready``). It has an ``ID`` read with ``presetn`` low from one cycle into its wait, twice. It then
reads ``STATUS`` and ``DESCRIPTOR_COUNT`` with ``presetn`` low after 1 to 15 cycles, so that one of each falls in the
cycle in which a core register's ``pready`` is high. Each is followed by a read whose data is checked. The status
files change only in their header, their watchdog and the records added at their end.

- On the RTL of commit f92b718, ``status`` fails at both levels with "pready 1 at a pclk edge while presetn is low".
  The other eleven runs pass.
- The ``STATUS`` and ``DESCRIPTOR_COUNT`` parts alone, each as a probe case outside the bench, fail the same way on
  the old RTL and pass on the new. So the case reaches a core register's completion as well as ``ID``'s.
- With the fix all twelve runs pass at both levels (``signoff --only lock,design,bench``). The ``lock`` check
  compares the copied testbench with the locked one.

3. The ECO, C13 to C14
----------------------

A new top from the mended RTL would repeat placement, clock tree and routing, about four and a half hours on this
machine. The fix is one gate, so it goes on C13's routed database (build of commit e745e3b, whose flow and RTL
equal f92b718's) as one ECO, outside the flow and CI: ``eco/pready_reset.tcl``, run by
``make -f Makefile -f eco/pready_reset.mk eco-pready-reset`` at commit c7fa5a2, after ``make cluster-synth`` has
synthesised the mended RTL.

- The register ``u_apb_target/pready$_SDFF_PN0_`` takes the name that synthesis gives it
  (``pready_held$_SDFF_PN0_``), so that sign-off's ``equiv`` can pair it with the synthesised netlist's register.
- ``u_apb_target/pready_reset_gate`` (``AND2x2_ASAP7_75t_R``) goes between the register's output inverter
  ``u_apb_target/_291_`` and the port buffer ``output459``. Its second input is ``apb_rst_n``, the test-mode
  multiplexer's output (five loads before).
- The stock legaliser, with every other cell locked, found no place for the gate within its window (DPL-0036). Left
  free, it moved routed cells. The script therefore searches the rows near the inverter for free sites once the
  fill is out. The gate stands at (331.182, 114.480) um, two rows from the inverter (``check_placement`` passes).
- The wires of the three nets that the gate touches are removed. The repair stage's own route script
  (``flow/cluster/eco_route.tcl``) routes them: 80 markers after the router's first pass, 0 after the second, and no
  net left without wires. Extraction and the repair stage's check of each mode follow.

The check after the route (``5_eco_check_MODE.rpt``):

.. code-block:: text

   func     slow  setup     63.1 ps
   func     fast  hold       5.6 ps
   capture  slow  setup    381.1 ps
   capture  fast  hold       8.1 ps
   shift    slow  setup    262.6 ps
   shift    fast  hold       9.9 ps

These are C13's figures: none of the worst paths passes through the ECO. The stage took 3,647 s, of which the
route took 20 min 32 s on 8 threads. ``cluster-final`` (1,438 s) then wrote the fill, the GDS and the routed picture
(``doc/images/cluster_routed.png``). ``doc/images/cluster_pready_eco.png`` shows the gate and its three nets
(``eco/pready_picture.tcl``).

The paths through the gate (``make -f Makefile -f eco/pready_reset.mk eco-pready-timing``, the routes' own
parasitics) meet every check. From the APB reset synchronizer through input B to ``pready``: ``func`` setup +4,902.6 ps
at SS and hold +130.7 ps at FF, ``capture`` setup +1,156.7 ps at SS and hold +150.0 ps at FF. In ``shift``
``presetn`` is held at 1, so no path runs through B. From the register through input A, setup at SS and hold at
FF: ``func`` +4,929.5 and +117.3 ps, ``shift`` +710.5 and +1,304.6 ps, ``capture`` +2,433.8 and +99.0 ps.

4. C14's sign-off
-----------------

The first whole run of ``tfp_cluster`` on C14 (``--record``, 8 jobs, 7,086 s, ``apb_reset_1/c14_first_run.txt``)
passed 29 groups and failed one, ``levels``. The partition's run under ``build/signoff`` was P8's, made before the
fix, and the partition's bench runs through the top's RTL, so ``tfp_apb_target.sv`` is among that run's inputs:

.. code-block:: text

   fail tfp_partition: build/signoff/tfp_partition/report.json says PASS, but changed since: rtl/cluster/tfp_apb_target.sv
   SIGNOFF FAIL tfp_cluster (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

Its other groups passed on C14: ``equiv`` (the ECO's netlist against the mended RTL's synthesis), ``rtl``,
``gatesim``, ``bench``, ``lvs``, ``routing``, ``drc``, ``slack`` (``func`` setup +63.1 ps at SS, hold +5.6 ps at FF),
``ir`` and ``mutants``. The run of ``tfp_cluster_shift`` started beside it would have failed ``levels`` in the same
way, and was stopped. The partition's database does not change, but its two runs are made again on the new bench,
and then both top runs.

The partition's runs on the mended bench, P8's database (``--record``, 4 jobs each, side by side with CI):

.. code-block:: text

   SIGNOFF PASS tfp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfp_partition_shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their figures in ``runs/signoff.csv`` are unchanged. Mutants on the mended RTL and bench: the partition 28 of 30 and
20 of 20 in control logic, survivors 0 and 29 as in ``reset_ir_1.rst`` section 7; the top 29 of 30 and 19 of 20,
survivors 1 and 98. The top's draw changed with the lines of ``tfp_apb_target.sv``: the earlier survivor 10 (the
tag's restart) is no longer drawn, which is not a kill by a test, and its weakness stands as written there.

The top's two whole runs made again (``apb_reset_1/c14_signoff.txt``). ``tfp_cluster`` (``--record``, 8 jobs,
6,491 s, ``drc`` 6,475 s of it):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tfp_cluster: 30 passed; not applicable: frozen, antenna, faults, record

Against C13's whole run: ``func`` setup +63.1 ps at SS and hold +5.6 ps at FF (both equal), ``capture`` hold
+14.66 ps at FF (+14.65), ``shift`` setup +262.56 ps at SS (+262.56), static drop 1.395% at most and power
212.64 mW (both equal), 0 router markers and 0 ``drc`` violations; the cell area is 0.09 um2 larger (4,061.33 um2)
and the wire 7 um longer (643,240 um). ``runs/signoff.csv`` holds the new figures.

``tfp_cluster_shift`` (``--record``, 8 jobs, started once ``tfp_cluster`` had only ``drc`` left, 5,936 s,
``apb_reset_1/c14_shift_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS tfp_cluster_shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Power 62.0 mW and static drop 0.363% at most, as on C13. ``make ir-table`` on the four runs (P8's made again and
C14's) prints ``ir_table: PASS``, and every drop in its table equals the committed table of P8 and C13 (over both
levels 1.940% and 2.055% in ``func`` at 1.25 times the load, 0.412% and 0.445% in ``shift``), so
``doc/ir_table.rst`` is left as it is.

The parts of ``make checks`` other than ``ir-table`` passed on P8 and C14, run as one ``make -k`` (5,237 s, exit 0,
``apb_reset_1/checks_parts.txt``): the four-state reset simulation, both scan simulations, the partition's and the
top's database checks (top hold cells 1.59%, both levels 1.09%), flat timing in all three modes (``func`` setup
+17.8 ps at SS, hold +5.6 ps at FF, skew 66.8 ps at SS and 59.3 ps at FF) and the stagger gaps (least 544.2 ps at SS,
577.1 ps at FF).

5. What the flow builds from this commit
----------------------------------------

``make signoff`` builds the top again from the mended RTL. That top has the AND gate from synthesis and needs no
ECO. It was not built in this record, and no sign-off run has judged it. The signed-off top is C14: C13's database
with the ECO. ``eco/pready_reset.mk`` and its scripts stay in the tree for that reason. They run at commit c7fa5a2
and later, on a top routed from the RTL before it.
