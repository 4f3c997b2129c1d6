include flow/common/orfs.mk

CLUSTER_ROOT := $(CURDIR)
CLUSTER_BUILD := $(CLUSTER_ROOT)/build/cluster
CLUSTER_FLOW := $(CLUSTER_ROOT)/flow/cluster
# The routed partition's views once they exist, else those that cluster-views writes from its database.
PARTITION_VIEWS := $(CLUSTER_ROOT)/build/partition/views
CLUSTER_VIEWS ?= $(if $(wildcard $(PARTITION_VIEWS)/tfp_partition_fast.lib),$(PARTITION_VIEWS),$(CLUSTER_BUILD)/views)
CLUSTER_RTL ?= $(filter-out %/tfp_sram_64x256.sv %/tfp_sram_256x128.sv %/tfp_regfile_128x64.sv, \
    $(wildcard $(CLUSTER_ROOT)/rtl/common/*.sv $(CLUSTER_ROOT)/rtl/cluster/*.sv))
CLUSTER_SDC ?= $(CLUSTER_ROOT)/constraints/cluster/func.sdc
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results
CLUSTER_REPORTS := $(CLUSTER_BUILD)/reports
CLUSTER_SYNTH_NETLIST := $(CLUSTER_RESULTS)/1_2_yosys.v
CLUSTER_PLACED_ODB := $(CLUSTER_RESULTS)/3_place.odb
CLUSTER_PLATFORM := $(FLOW_HOME)/platforms/asap7
export CLUSTER_ROOT CLUSTER_BUILD CLUSTER_FLOW CLUSTER_VIEWS CLUSTER_RTL CLUSTER_SDC CLUSTER_PLATFORM

CLUSTER_CONFIG := $(CLUSTER_FLOW)/config.mk
CLUSTER_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

PARTITION_PLACED_ODB ?= build/partition/results/3_place.odb
PARTITION_VIEW_SDC ?= constraints/partition/func.sdc
PARTITION_NETLIST ?= $(if $(wildcard build/partition/views/tfp_partition.v),build/partition/views/tfp_partition.v,build/partition/results/1_2_yosys.v)
CLUSTER_PARTITION_NETLIST ?= $(CLUSTER_ROOT)/$(PARTITION_NETLIST)
export CLUSTER_PARTITION_NETLIST

CLUSTER_CTS_ODB := $(CLUSTER_RESULTS)/4_cts.odb
CLUSTER_FINAL_ODB := $(CLUSTER_RESULTS)/6_final.odb

.PHONY: cluster-views cluster-die cluster-synth cluster-floorplan cluster-place cluster-ir-early cluster-stagger
.PHONY: cluster-cts cluster-grt cluster-grt-modes cluster-route-probe cluster-route cluster-eco cluster-final

# partition views
cluster-views: $(CLUSTER_VIEWS)/tfp_partition.lef

$(CLUSTER_BUILD)/views/tfp_partition.lef: $(wildcard $(PARTITION_PLACED_ODB)) $(CLUSTER_FLOW)/views.tcl
	mkdir -p $(CLUSTER_BUILD)/views/logs
	cp $(PARTITION_PLACED_ODB) $(CLUSTER_BUILD)/views/tfp_partition.odb
	for corner in slow fast typ; do \
	  PARTITION_ODB=$(CLUSTER_BUILD)/views/tfp_partition.odb PARTITION_SDC=$(PARTITION_VIEW_SDC) VIEW_CORNER=$$corner \
	    $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/views.tcl > $(CLUSTER_BUILD)/views/logs/$$corner.log || exit 1; \
	done

# die outline from the partition outline
cluster-die: $(CLUSTER_BUILD)/die.mk

$(CLUSTER_BUILD)/die.mk: $(CLUSTER_VIEWS)/tfp_partition.lef $(CLUSTER_FLOW)/die.tcl
	mkdir -p $(CLUSTER_BUILD)
	tclsh $(CLUSTER_FLOW)/die.tcl $< $@

# The top is built on the routed partition's views once they exist: the early views from its placed
# database have no clock tree (1.3 pF on clk) and would set the top's clock structure wrong.
cluster-synth: $(CLUSTER_BUILD)/die.mk
	test "$(CLUSTER_VIEWS)" = "$(PARTITION_VIEWS)" || test ! -f $(PARTITION_VIEWS)/tfp_partition_fast.lib || \
	  { echo "cluster-synth: the routed partition's views exist, but CLUSTER_VIEWS is $(CLUSTER_VIEWS)"; exit 1; }
	$(call orfs,cluster,$(CLUSTER_CONFIG),synth,$(ASAP7_DONT_USE_SYNTH))

cluster-floorplan: cluster-synth
	$(call orfs,cluster,$(CLUSTER_CONFIG),floorplan)

cluster-place: cluster-floorplan
	$(call orfs,cluster,$(CLUSTER_CONFIG),place)
	mkdir -p $(CLUSTER_REPORTS)
	CLUSTER_ODB=$(CLUSTER_PLACED_ODB) QT_QPA_PLATFORM=offscreen $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/report_placed.tcl \
	  | tee $(CLUSTER_REPORTS)/placed.log

# The stages after placement run ORFS's own steps without their prerequisites, so that new partition
# views, whose Liberty the stock flow counts among synthesis inputs, restart only the stage asked for.
cluster-cts:
	rm -f $(CLUSTER_RESULTS)/[456]_* $(CLUSTER_RESULTS)/route.guide
	$(call orfs,cluster,$(CLUSTER_CONFIG),do-cts CTS_SNAPSHOTS=1)

# Global routing stops the flow on overflow or on timing far from met, ahead of detailed routing. Its
# own session repairs slew, capacitance, setup and functional hold to the SDC's uncertainty; then hold is
# repaired in shift (the scan paths among them) and in capture, and setup and hold in func, each to its
# own margin in a session of its own, and every mode is judged before the detailed route
# (flow/cluster/grt_modes.tcl, flow/cluster/grt_check.tcl).
CLUSTER_GRT_REPAIR_MODES := shift capture func capture func
cluster-grt:
	rm -f $(CLUSTER_RESULTS)/[56]_* $(CLUSTER_RESULTS)/route.guide
	$(call orfs,cluster,$(CLUSTER_CONFIG),do-grt)
	$(MAKE) --no-print-directory cluster-grt-modes

cluster-grt-modes:
	for mode in $(CLUSTER_GRT_REPAIR_MODES); do \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/grt_modes.tcl RUN_LOG_NAME_STEM=5_1_grt_$$mode GRT_MODE=$$mode) || exit 1; \
	done
	status=0; for mode in $(CLUSTER_ECO_MODES); do \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/grt_check.tcl RUN_LOG_NAME_STEM=5_1_grt_check_$$mode GRT_MODE=$$mode) || status=1; \
	done; exit $$status

cluster-route:
	rm -f $(CLUSTER_RESULTS)/5_[2-9]_* $(CLUSTER_RESULTS)/5_route* $(CLUSTER_RESULTS)/6_*
	$(call orfs,cluster,$(CLUSTER_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=12)

# The router's first pass on the global-route database, with its markers by rule, layer and place. It
# judges a routing set-up in a fraction of a full detailed route.
CLUSTER_PROBE_ITERATIONS ?= 1
cluster-route-probe:
	mkdir -p $(CLUSTER_BUILD)/probe
	PROBE_ODB=$(CLUSTER_RESULTS)/5_1_grt.odb PROBE_DIR=$(CLUSTER_BUILD)/probe PROBE_ITERATIONS=$(CLUSTER_PROBE_ITERATIONS) \
	  openroad -no_init -no_splash -threads 8 -exit scripts/route_probe.tcl | tee $(CLUSTER_BUILD)/probe/probe.log; \
	  exit $${PIPESTATUS[0]}

# The columns' clock matched by flavour swaps on the routed top (column_balance.tcl), then hold repair on it
# in func, capture and shift in turn, each with the routes' own parasitics,
# one route of every net that the repairs touched, then setup and hold in every mode. A route that stops on
# a pin without access point names it, and the next attempt starts again from the repaired database with
# that pin's net freed too. The routed database before it is
# kept as 5_route_routed.odb, and a second run starts from that.
CLUSTER_ECO_MODES := func capture shift
cluster-eco:
	test -f $(CLUSTER_RESULTS)/5_route_routed.odb || cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route_routed.odb
	cp $(CLUSTER_RESULTS)/5_route_routed.odb $(CLUSTER_RESULTS)/5_route.odb
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract)
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/column_balance.tcl RUN_LOG_NAME_STEM=5_4_column_balance)
	for mode in $(CLUSTER_ECO_MODES); do \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_$$mode ECO_MODE=$$mode) || exit 1; \
	done
	rm -f $(CLUSTER_RESULTS)/5_eco_free_pins.txt
	cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route_repaired.odb
	for attempt in 1 2 3 4 5 6; do \
	  cp $(CLUSTER_RESULTS)/5_route_repaired.odb $(CLUSTER_RESULTS)/5_route.odb; \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_route_$$attempt NUM_CORES=12 ECO_FREE_PINS=$(CLUSTER_RESULTS)/5_eco_free_pins.txt) && break; \
	  test $$attempt -lt 6 && test $$(cat $(CLUSTER_RESULTS)/5_eco_free_pins.txt 2>/dev/null | wc -l) -eq $$attempt || exit 1; \
	done
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract)
	for mode in $(CLUSTER_ECO_MODES); do \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=5_7_eco_check_$$mode ECO_MODE=$$mode) || exit 1; \
	done

# Not a stage of the flow: the column balance on a damaged copy of the routed top (a partition's clk without a
# clock), which must stop with FLW-1151. Report in build/cluster/reports/balance_damage.rpt.
.PHONY: cluster-balance-damage
cluster-balance-damage:
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CURDIR)/scripts/column_balance_damage.tcl RUN_LOG_NAME_STEM=9_balance_damage) \
	  > $(CLUSTER_BUILD)/logs/9_balance_damage.out 2>&1 || { echo "cluster-balance-damage: the damaged copy was not written"; exit 1; }
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/column_balance.tcl RUN_LOG_NAME_STEM=9_balance_damaged \
	  COLUMN_BALANCE_ODB=9_balance_damaged.odb) > $(CLUSTER_BUILD)/logs/9_balance_damaged.out 2>&1; \
	  status=$$?; rm -f $(CLUSTER_RESULTS)/9_balance_damaged.odb; \
	  grep -h "^damage:" $(CLUSTER_BUILD)/logs/9_balance_damage.out > $(CLUSTER_BUILD)/reports/balance_damage.rpt; \
	  grep -h "ERROR FLW-1151" $(CLUSTER_BUILD)/logs/9_balance_damaged.out >> $(CLUSTER_BUILD)/reports/balance_damage.rpt; \
	  cat $(CLUSTER_BUILD)/reports/balance_damage.rpt; \
	  test $$status -ne 0 && grep -q "FLW-1151" $(CLUSTER_BUILD)/reports/balance_damage.rpt || \
	    { echo "cluster-balance-damage: the balance did not stop with FLW-1151"; exit 1; }
	echo "cluster-balance-damage: the balance stopped with FLW-1151, as it must"

# Not a stage of the flow: the worst hold paths at FF and setup path at SS of each mode on the routed top
# before the repair stage (5_route_routed.odb, which the stage keeps), to name the paths that the repair took.
# Reports in build/cluster/pre_repair/.
.PHONY: cluster-pre-repair-hold
cluster-pre-repair-hold:
	mkdir -p $(CLUSTER_BUILD)/pre_repair
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CURDIR)/scripts/pre_repair_hold.tcl \
	  RUN_LOG_NAME_STEM=9_pre_repair_extract PROBE_STEP=extract PROBE_DIR=$(CLUSTER_BUILD)/pre_repair)
	for mode in $(CLUSTER_ECO_MODES); do \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CURDIR)/scripts/pre_repair_hold.tcl \
	    RUN_LOG_NAME_STEM=9_pre_repair_$$mode PROBE_STEP=report PROBE_MODE=$$mode PROBE_DIR=$(CLUSTER_BUILD)/pre_repair) || exit 1; \
	done

# fill, final timing, the GDS and the routed picture
cluster-final:
	rm -f $(CLUSTER_RESULTS)/6_*
	$(call orfs,cluster,$(CLUSTER_CONFIG),do-finish)
	$(call orfs,cluster,$(CLUSTER_CONFIG),do-gds)

cluster-ir-early:
	mkdir -p $(CLUSTER_REPORTS)/ir
	CLUSTER_ODB=$(CLUSTER_PLACED_ODB) $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/power.tcl > $(CLUSTER_REPORTS)/ir/power.log
	partition_mw=$$(test -f build/signoff/tfp_partition/report.json && $(PYTHON) -c \
	  'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' build/signoff/tfp_partition/report.json); \
	CLUSTER_ODB=$(CLUSTER_PLACED_ODB) env $${partition_mw:+CLUSTER_PARTITION_MW=$$partition_mw} \
	  $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/ir_early.tcl | tee $(CLUSTER_REPORTS)/ir/early.log; \
	test $${PIPESTATUS[0]} -eq 0
	cp $(CLUSTER_REPORTS)/ir/tfp_cluster_bumps.toml signoff/tfp_cluster_bumps.toml

# Group arrivals in shift mode, on the tree's database with placement parasitics or on the routed one
# with its own. Each partition adds its internal insertion delay, as min and max over its registers.
CLUSTER_STAGGER_ODB ?= $(CLUSTER_CTS_ODB)
CLUSTER_STAGGER_SPEF ?=
CLUSTER_STAGGER_LATENCY_slow ?= 100 190
CLUSTER_STAGGER_LATENCY_fast ?= 67 117
cluster-stagger:
	mkdir -p $(CLUSTER_REPORTS)
	for corner in slow fast; do \
	  latency="$(CLUSTER_STAGGER_LATENCY_slow)"; test $$corner = fast && latency="$(CLUSTER_STAGGER_LATENCY_fast)"; \
	  CLUSTER_ODB=$(CLUSTER_STAGGER_ODB) STAGGER_CORNER=$$corner PARTITION_NETLIST=$(PARTITION_NETLIST) \
	    STAGGER_PARTITION_LATENCY="$$latency" $(if $(CLUSTER_STAGGER_SPEF),STAGGER_SPEF=$(CLUSTER_STAGGER_SPEF)) \
	    $(CLUSTER_OPENROAD) $(CLUSTER_ROOT)/scripts/stagger_gaps.tcl > $(CLUSTER_REPORTS)/stagger_$$corner.log; \
	  status=$$?; tail -12 $(CLUSTER_REPORTS)/stagger_$$corner.log; test $$status -eq 0 || exit 1; \
	done

# Not a stage of the flow: the scan chains against the clock leaves of a top database
# (scripts/scan_leaves.tcl), by default the tree-stage database from before the restitch, with the fast-corner
# hold slack of its Q to SI paths in the functional mode, which repairs the scan paths to the shift mode's
# margin at global route (GRT_HOLD_MARGIN_PS_shift, 7 ps, in flow/cluster/config.mk). Report in
# CLUSTER_LEAVES_REPORT.
.PHONY: cluster-scan-leaves
CLUSTER_LEAVES_ODB ?= $(CLUSTER_RESULTS)/4_0_tree.odb
CLUSTER_LEAVES_REPORT ?= $(CLUSTER_REPORTS)/scan_leaves.rpt
cluster-scan-leaves:
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CURDIR)/scripts/scan_leaves.tcl RUN_LOG_NAME_STEM=9_scan_leaves \
	  LEAVES_ODB=$(CLUSTER_LEAVES_ODB) LEAVES_REPORT=$(CLUSTER_LEAVES_REPORT) \
	  $(if $(CLUSTER_LEAVES_SDC),LEAVES_SDC=$(CLUSTER_LEAVES_SDC) LEAVES_MARGIN_PS=7))
