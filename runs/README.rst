Run records
===========

Each row is one run of the flow that decided something. Slack is at SS for setup and at FF for hold, in ps,
with 5% OCV, 10% on the macros' typical views and 3% clock uncertainty. Before the clock tree, clocks are ideal.
Overflow is the global-route estimate, DRC the router's marker count, and area the standard-cell area without
macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - partition
     - 40689ec
     - global and detailed placement
     - -24.8
     - -66.3
     - 9.0
     - 0
     - not routed
     - 2,723
     - ``partition_place_1.rst``
   * - P2
     - partition
     - a6bc98e
     - global and detailed placement
     - +17.8
     - 0
     - 8.0
     - 0
     - not routed
     - 3,212
     - ``partition_place_2.rst``
   * - C1
     - cluster
     - 5400b32
     - global and detailed placement, early IR
     - +118.3
     - 0
     - not run
     - not run
     - not routed
     - 3,618
     - ``cluster_place_1.rst``
   * - F1
     - both
     - e739806
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``function_1.rst``
   * - S1
     - cluster
     - 5400b32
     - shift-mode STA on the placed top, FF
     -
     -
     - -43.5
     -
     -
     -
     - ``shift_hold_r2.rst``
   * - P3
     - partition
     - ea733b8
     - routed, GDS, views; ``signoff --only timing,layout``
     - -1.1
     - -1.1
     - +4.8
     - 0
     - 0
     - 3,660
     - ``partition_route_1.rst``
   * - P4
     - partition
     - 09afadb
     - routed, GDS, views; full ``signoff run`` of both variants
     - +12.4
     - 0
     - +1.7
     - 0
     - 0
     - 3,659
     - ``partition_route_1.rst``
   * - C2
     - cluster
     - 09afadb
     - clock tree and global route; detailed route unfinished
     - +0.8
     - 0
     - +10.0
     - 0
     - 15,240 after the first pass
     - 4,453
     - ``cluster_cts_1.rst``
   * - K1
     - both
     - 09afadb
     - own checks on P3, P4 and C2
     -
     -
     -
     -
     -
     -
     - ``checks_1.rst``
   * - P5
     - partition
     - 1cc061a
     - clean rebuild to GDS and views; full ``signoff run`` of both variants with ``--record``
     - +12.4
     - 0
     - +1.7
     - 0
     - 0
     - 3,596
     - ``cluster_route_1.rst``
   * - C3
     - cluster
     - c1c9628
     - clock structure of revision 2, global route, detailed route, GDS; flat timing, stagger; hold ECO
     - +16.8
     - 0
     - -7.4
     - 0
     - 0
     - 4,451
     - ``cluster_route_1.rst``
   * - S1 / P5
     - partition
     - 77752a5
     - ``make signoff`` from an empty build/: synthesis to GDS and views; full ``signoff run`` of both variants with
       ``--record``, figures equal to P5's
     - +12.4
     - 0
     - +1.7
     - 0
     - 0
     - 3,596
     - ``signoff_full_1.rst``
   * - S1 / C4
     - cluster
     - 0595786 to 4862b2a
     - placement to detailed route on the routed partition's views, repair stage (its route left 337 markers and
       was set aside), last stage on the route; sign-off groups but ``drc`` with ``--only``, own checks
     - +7.2
     - 0
     - -2.9
     - 0
     - 0
     - 4,010
     - ``signoff_full_1.rst``
   * - C5
     - cluster
     - 853a70f
     - from placement with the closure fixes (shift bands, repairs before the detailed route in every mode, top
       registers aimed at the partitions'): detailed route 0 markers, repair stage found nothing; whole runs of
       both configurations with ``--record``
     - +34.9
     - 0
     - +18.0
     - 0
     - 0
     - 4,381
     - ``closure_c5.rst``
   * - C6
     - cluster
     - 84a1bba
     - from the tree stage with each mode's own hold margin, the repair stage's route fixed: detailed route
       0 markers, repair stage 7 cells routed clean; whole runs of both configurations with ``--record``
     - +90.0
     - 0
     - +5.1
     - 0
     - 0
     - 4,119
     - ``closure_c6.rst``
   * - R1.0 / P5
     - partition
     - 9f03f39
     - release build: ``make signoff SIGNOFF_FLAGS=--release`` from an empty build/; both ``--release`` runs beside
       the top's stages; databases equal to S1's
     - +12.4
     - 0
     - +1.7
     - 0
     - 0
     - 3,596
     - ``release_1_0.rst``
   * - R1.0 / C6
     - cluster
     - 9f03f39
     - release build: placement to GDS and views from an empty build/, databases equal to C5's placement and C6's
       route and repair; four ``--release`` runs SIGNOFF PASS and ``make checks`` pass
     - +90.0
     - 0
     - +5.1
     - 0
     - 0
     - 4,119
     - ``release_1_0.rst``
   * - P6
     - partition
     - 108829f
     - rebuilt from the tree stage to GDS; the last stage sets the macros' clock lead (SS 46.7 to 29.0 ps);
       ``tfp_partition`` and ``tfp_partition_shift`` SIGNOFF PASS (full runs)
     - +14.6
     - 0
     - +1.7
     - 0
     - 0
     - 3,596
     - ``skew_margin_1.rst``
   * - C7
     - cluster
     - 9f93e69
     - rebuilt from placement on P6's views with column and spine buffers, to GDS and views; flat skew 62.9 ps at
       SS, pins within 6.2 ps; flat timing of every mode passes
     - +51.4
     - 0
     - +5.0
     - 0
     - 0
     - 4,569
     - ``skew_margin_1.rst``
   * - R1.1
     - both
     - b9d760b
     - release build: ``make signoff SIGNOFF_FLAGS=--release`` from an empty build/; databases equal to P6's and C7's;
       four ``--release`` runs SIGNOFF PASS and ``make checks`` passes; flat skew 62.9 ps at SS
     - +51.4
     - 0
     - +5.0
     - 0
     - 0
     - 4,569
     - ``release_1_1.rst``
   * - P7
     - partition
     - 077e824
     - rebuilt from its tree stage with the chains stitched again by clock leaf, to GDS and views; both
       configurations SIGNOFF PASS in whole ``--record`` runs; hold cells 0.91%
     - +6.9
     - 0
     - +4.5
     - 0
     - 0
     - 3,420
     - ``hold_recovery_1.rst``
   * - C8
     - cluster
     - efbe4b4
     - rebuilt from placement on P7's views with the top's chains stitched again, to GDS and views; both
       configurations SIGNOFF PASS in whole ``--record`` runs; hold cells 1.68%; flat skew 91.2 ps at SS, over
       release 1.1's 80 ps bar
     - +68.3
     - 0
     - +6.8
     - 0
     - 0
     - 4,059
     - ``hold_recovery_1.rst``
   * - C9
     - cluster
     - 47aed1b
     - C8's placement from the tree stage, a pin buffer at each partition clock pin; every run across the spine
       on M5, but columns 2 and 3 9 and 18 ps late once routed; stopped after the last stage
     - (not run)
     - --
     - --
     - 0
     - 0
     - --
     - ``hold_recovery_1.rst``
   * - C10
     - cluster
     - 8629dc4
     - C9's route, groups matched by flavour swaps on their shared clock cells; the repair stage's check failed
       (``func`` setup -17.8 ps, hold -4.3 ps at input ports)
     - -17.8
     - --
     - -4.3
     - 0
     - --
     - --
     - ``hold_recovery_1.rst``
   * - C11
     - cluster
     - e4d572b
     - C9's route, the pin buffers swapped first; to GDS and views; both configurations SIGNOFF PASS in whole
       ``--record`` runs; hold cells 1.36%; flat skew 68.9 ps at SS
     - +76.0
     - 0
     - +5.3
     - 0
     - 0
     - 4,032
     - ``hold_recovery_1.rst``, ``release_1_2.rst``
   * - P8a
     - partition
     - bb6ddf7
     - the handshake reset, STATUS count and macro power fixes, from synthesis to GDS; outline sized one row lower
       by the netlist, ``tfp_partition`` failed only ``die_area_um2`` (15,790 um2); its other figures were not kept
     - --
     - --
     - --
     - --
     - --
     - --
     - ``reset_ir_1.rst``
   * - P8
     - partition
     - adcdb8c
     - P8a with the outline frozen with the RTL, to GDS and views; both configurations SIGNOFF PASS in whole
       ``--record`` runs; built twice from the same commits with the same figures
     - +4.3
     - 0
     - +7.0
     - 0
     - 0
     - 3,407
     - ``reset_ir_1.rst``
   * - C12
     - cluster
     - a2b799f
     - the top on P8's views with the 50 um bump array, to GDS and views; the global route's check failed capture
       hold (-3.3 ps), the route was started by hand; ``tfp_cluster`` failed ``func`` setup at -13.8 ps
       (``verdict_ready`` into ``u_reorder``)
     - -13.8
     - -0.269 ns
     - +5.9
     - 0
     - 0
     - --
     - ``reset_ir_1.rst``
   * - C13
     - cluster
     - e745e3b
     - the top on P8's views, capture's hold repairs holding func's port budgets and every hold repair a setup
       margin; to GDS and views in one run; ``tfp_cluster`` SIGNOFF PASS (30 passed) and ``tfp_cluster_shift``
       SIGNOFF PASS (29 passed) in whole ``--record`` runs; IR over both levels 2.055% at 1.25 times the load
     - +63.1
     - 0
     - +5.6
     - 0
     - 0
     - 4,061
     - ``reset_ir_1.rst``
   * - C14
     - cluster
     - c7fa5a2
     - C13's routed top with the ``pready`` ECO (one AND2, three nets routed again, 0 markers), to GDS and views;
       ``tfp_cluster``'s first whole run passed 29 groups and failed ``levels`` (the partition's run predated the fix);
       made again after the partition's runs: ``tfp_cluster`` SIGNOFF PASS (30 passed), ``tfp_cluster_shift`` SIGNOFF PASS
       (29 passed)
     - +63.1
     - 0
     - +5.6
     - 0
     - 0
     - 4,061
     - ``apb_reset_1.rst``
