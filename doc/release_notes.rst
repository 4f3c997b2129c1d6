Chaiya-TFP release notes
========================

Each release of Chaiya-TFP is the block ``tfp_cluster`` with its eight copies of the hardened partition
``tfp_partition``, built in ASAP7 at 900 MHz from one commit of this repository by ``make signoff`` and judged by
the machine's ``signoff`` command with ``--release``. Release 1.1 is the current release; release 1.0 stays
buildable from its own commit, and release 1.2 is in development. The builds' records are the run records "Release 1.1: the clean build" and "Release
1.0: the clean build"; these notes say what each hand-off holds, where its figures come from, how to rebuild it,
and what is known to be short of the specification or was not run.

Release 1.2 (in development)
----------------------------

Release 1.2 recovers the hold cells that release 1.1 spends on scan paths between clock leaves. Its release commit
is ee15fdd. It is not cut: the clean release build of that commit has not finished, and release 1.1 stays the
release until it has passed.

What changes
~~~~~~~~~~~~

Against release 1.1 (b9d760b) the RTL, the constraints, the testbench, the interface and the list of views are
unchanged. The flow changes in four places (design review, section Release 1.2: hold-cell recovery, Z1 to Z6):

* Both levels stitch their scan chains again by clock leaf right after the tree, before the first hold repair
  (``flow/common/restitch.tcl``). Each chain keeps its ``scan_in`` and ``scan_out`` bit, its stagger group and its
  length, so ``doc/scan_chains.rst`` and the tester's view of the chains are unchanged.
* The partition repairs the paths from its scan inputs to a hold margin of 25 ps at global route.
* At the top, each branch of the core clock ends in a pin buffer beside each partition's ``clk`` pin, so that the
  110 um run across the spine keeps to the clock layers (M5 and above).
* At the top, the groups are matched at their partitions' clock pins on the routed top, before the repair stage, by
  SLVT to LVT or RVT swaps of the pin buffers (``flow/cluster/column_balance.tcl``).

Status
~~~~~~

The development build (the partition P7 and the top C11, run records "Hold-cell recovery: the restitched partition
(P7) and top (C8)" and "Release 1.2: hold-cell recovery against release 1.1") gives SIGNOFF PASS in whole ``--record``
runs of all four configurations, and each part of ``make checks`` passes when run on its own. The main figures
against release 1.1 (in brackets): hold cells 0.98% of the cell area over both levels (5.45%), partition 0.91%
(5.71%), top 1.36% (3.75%); Q to SI hold cells 182 a partition (1,922) and 78 at the top (1,062); placed cells over
both levels 209,099 (224,100); flat core clock skew 68.9 ps at SS (62.9) and 60.3 ps at FF (43.9); insertion 491.0
ps at SS (480.4); top setup ``func`` +76.0 ps at SS (+51.4), hold +5.3 ps at FF (+5.0); partition setup +6.9 ps
(+14.6), hold +4.5 ps (+1.7); the partition's macro lead 32.9 ps (29.0), least macro input hold 10.2 ps; stagger
gaps at least 522.5 ps at SS (525.6); the tester bands' least spare 81.5 ps (71.1); power 324.44 mW in ``func``
(324.64) and 145.57 mW in ``shift`` (146.12).

Known limits, so far
~~~~~~~~~~~~~~~~~~~~

* Flat skew at FF rises to 60.3 ps (release 1.1: 43.9), since the flavour swaps that match the groups at SS scale
  less at FF; at SS it is 68.9 ps against 62.9. The partition's own spread is 63.9 ps at SS (54.3): its macro lead
  stops at 32.9 ps, where one more swap would take a macro input under the 10 ps hold margin.
* The scan path is longer: 15,773 um a partition by location (9,658) and 17,935 um at the top (14,983); routed wire
  grows by 3.1% in the partition and 1.0% at the top.
* Each scan port's ``shift`` slack moves against release 1.1: the least setup over the ports is 264.9 ps at SS
  (281.9), and single ports lose up to 181.8 ps; none is near zero.

Release 1.1
-----------

Release commit
~~~~~~~~~~~~~~

The release commit is b9d760b. Against release 1.0 (9f03f39) the RTL, the constraints, the testbench, the
interface and the list of views are unchanged; the flow changes in three places, all for the core clock's skew
(design review, section Release 1.1: skew margin, Y1 to Y4):

* The partition's macro clock lead is set on the routed partition, in its last stage: macro branch buffers take the
  RVT flavour of their footprint (no wire changes), and a swap is kept only if no macro input falls under 10 ps of
  hold at FF (``flow/partition/eco_swaps.tcl``, ``FLW-0978`` and ``FLW-0979``). The lead at SS between the late
  means falls from 46.7 to 29.0 ps, and the partition's own spread from 74.1 to 54.3 ps.
* The tree stage's tap choice aims its estimate plus the growth to the routed partition measured on release 1.0
  (10.1 ps at SS; ``FLW-0941`` prints both).
* At the top each column buffer drives its two partitions' clock pins alone; a spine buffer on the same branch end
  drives the quarter tree, the APB test clock and the late gates (``flow/cluster/cts.tcl``). The partitions' pins
  come within 6.2 ps of each other at SS, against 17.2 ps.

The commit itself renews ``runs/signoff.csv`` from the development builds P6 and C7, whose flow it is (run record
"Skew margin: the partition's macro lead (P6) and the columns' pins (C7)"). Later commits change documents and run
records only, unless the README names another release commit.

Status of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build ran in one session from an empty ``build/``, without a cut: 5 hours 16 minutes from the start of
``partition-final`` to the end of ``signoff-checks``. Its databases equal P6's partition and C7's top byte for byte
(dates in SPEF and GDS aside), so its figures are theirs. Every release run gives SIGNOFF PASS, and ``make checks``
passes; release 1.1 is signed off.

.. code-block:: text

   SIGNOFF PASS tfp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_partition_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_cluster: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tfp_cluster_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Main figures (release runs and ``make checks``; release 1.0's in brackets where they differ): flat skew 62.9 ps at
SS (94.4) and 43.9 ps at FF (64.6); flat insertion 480.4 ps at SS (487.3) and 315.9 ps at FF (324.3); the
partitions' clock pins within 6.2 ps at SS (17.2); the partition's macro lead at SS 29.0 ps (46.7); top setup
``func`` +51.4 ps at SS (+90.0), hold +5.0 / +9.6 / +5.0 ps at FF in ``func`` / ``capture`` / ``shift`` (+5.1 /
+7.2 / +5.1); partition setup +14.6 ps (+12.4), hold +1.7 ps; flat ``func`` setup +23.4 ps at SS (+11.4), flat hold
+5.0 ps at FF (+3.4); hold cells 5.71% of the partition's cell area, 3.75% of the top's (3.09%), 5.45% over both
levels (5.36%); SLVT 25.46% at the top (25.75%), 13.06% over both levels (13.08%); 170 chains of 204 to 212 flops;
stagger gaps at least 525.6 ps at SS (516.1); the shift bands' least spare 71.1 ps (68.4); power 324.64 mW in
``func`` and 146.12 mW in ``shift``; static drop over both levels at 1.25 times the load 1.952% of VDD and 1.946%
of VSS in ``func``, against 3%.

What the hand-off holds
~~~~~~~~~~~~~~~~~~~~~~~

The same files as release 1.0's, listed below, built by the same ``views`` stage and checked by
``scripts/check_views.sh``. An integrator who had release 1.0's views sees new clock arrivals (integration notes,
section Clocks), the top's smaller setup margin (+51.4 ps against +90.0 ps at SS, still positive in every mode) and
slightly more hold cells at the top (3.85% of its cell area against 3.09%); ports, pins, timing arcs and modes are
unchanged.

How to rebuild it
~~~~~~~~~~~~~~~~~

As for release 1.0 below, from a clean checkout of b9d760b: ``make signoff SIGNOFF_FLAGS=--release``, with the same
stages and thread counts. The release 1.1 build's stage times on 15 cores (record "Release 1.1: the clean build", section 1):
``partition-final`` 2,151 s, ``partition-views`` 86 s, ``cluster-place`` 677 s, ``cluster-ir-early`` 416 s,
``cluster-cts`` 858 s, ``cluster-grt`` 912 s, ``cluster-route`` 3,018 s, ``cluster-eco`` 1,386 s, ``cluster-final``
613 s, ``views`` 1,039 s; the top's release runs 3,067 s and 2,687 s one after another, ``make checks`` 2,050 s; the
partition's release runs 2,224 s and 2,217 s beside the top's stages. The machine's used memory peaked at 28.5 GB, in
the top's shift release run.

Known limits
~~~~~~~~~~~~

* Flat core clock skew is no longer the block's least margin: 62.9 ps at SS in the release build's flat timing (release 1.0:
  94.4 ps), 37.1 ps under the 100 ps limit and under the 80 ps asked of release 1.1. Its worst pair still has an SRAM
  clock pin at one end (a partition's identification SRAM, earliest at 417.5 ps), since the macros keep a lead for
  their own hold.
* The plan's rule that each macro keeps a hold lead of at least 9 ps at FF is not met as written: on each macro's
  worst hold path the lead is -8.3 to 3.7 ps (release 1.0: -1.6 to 9.0, 9.0 at one macro only). What it protects is
  kept: no macro input under the flow's 10 ps hold margin at FF (least 10.2 ps), no hold cell on a macro input
  (design review, Y1).
* The repair stage after the detailed route (design review, X1) took 8 ``func`` hold cells on the release build (release 1.0: 7), after the route took 14.5 ps of
  ``func`` hold beyond the global route's margin. Its weakness stays as in release
  1.0: it cannot yet place a hold cell on an input port's path where ``func`` setup does not pay for it, and fails
  its check instead.
* Most of the top's hold cells sit on scan paths between clock leaves, since the chains are stitched before the tree
  (design review, X3): 1,062 of the top's 1,677 hold cells end on a scan input
  (``scripts/hold_classes.tcl``), and 2,196 of 3,712 top scan paths join flops on different clock leaves.
* Sizes, ``signoff/pending`` and the SRAM macros' estimated figures are as for release 1.0 below; the placed cells
  over both levels are 224,100 on the release build's final databases (8 x 24,335 + 29,420; release 1.0
  223,793).

What was not run
~~~~~~~~~~~~~~~~

As for release 1.0 below: the Murphi models, flat timing at TT in ``func`` and ``capture``, the flow's own ``make
lvs``, antenna rules (the kit has none), ATPG, the arrays' self-test and dynamic supply noise. Nothing here has been
made in silicon.

Release 1.0
-----------

Release commit
~~~~~~~~~~~~~~

The release commit is 9f03f39. Its RTL, constraints and flow are those of the top's fourth closure round C6 (run
record "C6: the top's fourth closure round", commits f268e7f to 84a1bba) and of the partition's clean rebuild S1;
the commit itself only splits ``make signoff``'s sign-off runs into one stage for each configuration and one for
the project's checks, so that a build cut off inside them resumes at the run that was cut off. Later commits change
documents, run records and the project's probe scripts, not the stages of ``make signoff``, unless the README names
another release commit.

Status of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build ran in one session from an empty ``build/``, without a cut: 5 hours 26 minutes from the start of
``partition-final`` to the end of ``signoff-checks``. Its databases equal S1's partition and C6's top byte for byte
(dates in SPEF and GDS aside), so its figures are C6's. Every release run gives SIGNOFF PASS, and ``make checks``
passes; release 1.0 is signed off.

.. code-block:: text

   SIGNOFF PASS tfp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_partition_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfp_cluster: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tfp_cluster_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Main figures (release runs and ``make checks``): top setup ``func`` +90.0 ps at SS, hold +5.1 / +7.2 / +5.1 ps at
FF in ``func`` / ``capture`` / ``shift``; partition setup +12.4 ps, hold +1.7 ps; flat insertion 487.3 ps at SS and
324.3 ps at FF, flat skew 94.4 and 64.6 ps; hold cells 3.09% of the top's cell area, 5.36% over both levels; SLVT
25.75% at the top, 13.08% over both levels; 170 chains of 204 to 212 flops; stagger gaps at least 516.1 ps at SS;
power 324.49 mW in ``func`` and 146.08 mW in ``shift``; static drop over both levels at 1.25 times the load 1.952%
of VDD and 1.946% of VSS in ``func``, against 3%.

What the hand-off holds
~~~~~~~~~~~~~~~~~~~~~~~

The views are built by ``make signoff`` (stage ``views``) into ``build/views/partition`` and
``build/views/cluster``; none of them is kept in the repository. ``scripts/check_views.sh`` checks that each of the
16 files of a level is there and names its design. Each level's views:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tfp_cluster.gds``
     - the routed block as the flow streams it, with the eight partitions merged in and the SRAM macros as empty
       outlines
   * - ``tfp_cluster.lef``
     - the abstract: signal pins, obstructions over every routing layer that the block uses, supply straps as pins
   * - ``tfp_cluster.v``
     - the final netlist after scan insertion, without fill, tap and decap cells, the partition as its own module
   * - ``tfp_cluster.spef``
     - parasitics of the routed nets from the kit's single RC corner
   * - ``tfp_cluster_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - each mode's constraints as sign-off reads them, written out by the timer in ps and fF
   * - ``tfp_cluster_MODE_SS.lib``, ``_TT.lib``, ``_FF.lib`` for each of ``func``, ``shift``, ``capture``
     - the block's timing model for each mode and corner, each written in a session with only that corner loaded,
       from an SDC without driving cells
   * - ``tfp_partition.*``
     - the same 16 views of the partition

The repository's files that go with them:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``doc/specification.rst``
     - the design: units, memories, clocks, modes, levels, floorplan, and the planned and measured sizes
   * - ``doc/interface.rst``
     - ports, registers, ordering rules and the management protocol
   * - ``doc/integration.rst``
     - the integrator's notes: views, pins, clocks, resets and bring-up, port timing, scan and the tester, power,
       software bring-up, and what is estimated or unchecked
   * - ``doc/scan_chains.rst``
     - the chain table and the stagger groups
   * - ``doc/ir_drop.rst``, ``doc/ir_table.rst``
     - the supply grid, the bump model and the static drop of both levels and both workloads (``make ir-doc``)
   * - ``doc/models.rst``
     - the reference model and the Murphi models of the recovery protocol and the partition pipeline
   * - ``doc/design_review.rst``
     - the faults found in the plan and in each closure round, with their fixes and the run that covers each
   * - ``rtl/``, ``sim/``, ``tb/``, ``tests/``, ``model/``
     - the RTL, the SRAM simulation models, the testbench, the generated bench cases and the reference model
   * - ``constraints/``
     - each level's ``func``, ``shift`` and ``capture`` SDC
   * - ``flow/``, ``scripts/``, ``Makefile``
     - the Tcl flow of each level on the installed OpenROAD flow scripts, and the project's own checks
   * - ``signoff/``
     - the ``signoff`` configurations of both levels and their shift variants, the locked limits, the bump sources
       and the pending list
   * - ``runs/``
     - the run records, ``runs/README.rst`` as their index, and ``runs/signoff.csv`` with the recorded figures

How to rebuild it
~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit, with the tools that the README lists, ``make signoff
SIGNOFF_FLAGS=--release`` builds both levels to GDS and views, runs ``signoff run --release`` on
``tfp_partition``, ``tfp_partition_shift``, ``tfp_cluster`` and ``tfp_cluster_shift``, and then ``make checks``. The
thread counts are fixed in the Makefiles (4 for the flow's stages, 8 for the partition's route, 12 for the top's
detailed route), so a rebuild on the same tools repeats the layout. Each stage's wall time goes to
``build/signoff_times.log``. The build takes about seven hours in series on 15 cores; a build cut off at a stage
boundary resumes with ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FROM=STAGE``, from what ``build/`` holds. The
stages, in order: ``partition-final``, ``partition-views``, ``cluster-place``, ``cluster-ir-early``, ``cluster-cts``,
``cluster-grt``, ``cluster-route``, ``cluster-eco``, ``cluster-final``, ``views``, ``signoff-tfp_partition``,
``signoff-tfp_partition_shift``, ``signoff-tfp_cluster``, ``signoff-tfp_cluster_shift``, ``signoff-checks``. The
machine's used memory peaked at 26.5 GB in the first minutes of the top's release run, and two whole runs of the
top side by side ran out of its 47 GB (C5), so they run one after another.

The release build's stage times on 15 cores (record "Release 1.0: the clean build", section 1): ``partition-final``
2,198 s, ``partition-views`` 96 s, ``cluster-place`` 752 s, ``cluster-ir-early`` 496 s, ``cluster-cts`` 776 s,
``cluster-grt`` 993 s, ``cluster-route`` 3,020 s, ``cluster-eco`` 1,741 s, ``cluster-final`` 678 s, ``views`` 928 s:
11,678 s (3 hours 15 minutes) to both levels' views. The partition's two release runs took 1,783 s and 1,829 s on 3 jobs each,
side by side beside the top's stages; the top's two release runs took 3,034 s and 3,008 s one after another on 8 jobs, and ``make checks`` 1,828 s. The top's detailed route peaked at 21.2 GB.

Known limits
~~~~~~~~~~~~

Each limit below is listed in the README too; the design review gives the finding behind each.

* Flat core clock skew at SS is within 6 ps of its 100 ps limit: 94.4 ps in the release build's flat timing, 5.6 ps to spare. Both ends of the worst pair lie inside partitions: the partition's SRAM clock pins are
  clocked ahead of its registers on purpose, for the macros' hold (its own spread 74 ps), and the columns' pins
  differ by about 17 ps. The top's tree cannot take it lower; balancing the partition's macro clocks with its
  registers is the first work after release 1.0 (design review, W2).
* The repair stage after the detailed route is the flow's last safeguard for hold. When it must put hold cells on
  an input port's path, it places them where ``capture`` or ``func`` finds the miss, which can be tens of microns
  from the input buffer, and it cannot yet check ``func`` setup before it keeps a cell. It then fails its own check
  rather than hand on a repair that costs setup: on a copy of C5 at a 20 ps margin, ``func`` setup -57.2 ps. C6's
  repair and the release build's passed (design review, X1).
* Most of the top's hold cells sit on scan paths (Q to SI) between flops on different clock leaves: the chains are
  stitched by location before the tree exists and not ordered again after it (release build, as C6: 902 of 1,370
  hold cells at the global route and 904 of 1,377 on the final top, 2,204 of 3,712 scan paths across leaves). They
  pass the specification (3.09% of the top's cell area, ``hold_buffers_top`` in the release build's checks), but cost area; ordering the chains by clock leaf comes after release 1.0 (design review, X3).
* Sizes against the first estimates: the partition synthesizes to 22,621 cells with ``CONTEXTS`` at 12, the top of
  its range, against 27,000 first estimated (16% under), and the top to 24,907 against 17,000 (47% over), most of
  it the reorder buffer and the overflow table. On the release build's final databases, fill, tap and decap cells
  aside, the cells placed over both levels are 223,793 (eight partitions of 24,335 and the top's 29,113; ``6_cells.rpt``
  of each level), 4% under the about 233,000 first estimated. The specification's planned sizes are now the measured
  ones (section Planned and measured sizes); nothing was padded or cut (design review, X4).
* ``signoff/pending`` holds two rows, both of the early run of ``tfp_cluster`` (``--early``, before the tree): that
  run judges the ``shift`` drive and strobe bands of groups 0, 1 and 3 against ideal clocks, while the bands enclose
  half a period after the group edges of the built tree. The whole runs and the release runs judge them against the
  built tree.
* The SRAM macros are the kit's abstracts with one typical view: their timing, power and layout figures are
  estimates (integration notes, section Estimates and unchecked items).

What was not run
~~~~~~~~~~~~~~~~

* The Murphi models (``make model``) were not run in the release build; they are not part of ``make signoff``, and
  their last results are those of "Chaiya-TFP protocol and pipeline models".
* Flat timing of both levels runs at SS and FF (and TT in ``shift``); the core clock's flat insertion and skew at
  TT are not measured.
* The flow's own ``make lvs`` fails as installed and is not used; ``signoff``'s ``lvs`` group is the layout check.
* The kit has no antenna rules, so ``signoff``'s ``antenna`` group has nothing to judge (N/A in every run).
* No ATPG pattern set or fault coverage is produced. The scan simulation shifts, captures and unloads through every
  chain of the final netlists at the tester's nominal times; it is not a fault grade.
* The SRAM arrays are the kit's abstracts: their timing, power and layout inside the outline are estimates, the
  arrays have no self-test, and scan does not reach them (integration notes, section Estimates and unchecked
  items).
* Dynamic supply noise is not analysed; the IR figures are static.
* Nothing here has been made in silicon.
