CHECKS_PYTHON ?= python3
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
CHECKS_STA = sta -no_init -no_splash -threads 4 -exit
CHECKS_MACRO_MODELS = $(sort $(wildcard sim/*.sv))

CHECKS_PARTITION_RESULTS ?= build/partition/results
CHECKS_PARTITION_VIEWS ?= build/partition/views
CHECKS_CLUSTER_RESULTS ?= build/cluster/results
CHECKS_PARTITION_NETLIST ?= $(CHECKS_PARTITION_RESULTS)/6_final.v
CHECKS_PARTITION_ODB ?= $(CHECKS_PARTITION_RESULTS)/6_final.odb
CHECKS_CLUSTER_NETLIST ?= $(CHECKS_CLUSTER_RESULTS)/6_final.v
CHECKS_CLUSTER_ODB ?= $(CHECKS_CLUSTER_RESULTS)/6_final.odb
CHECKS_CLUSTER_SPEF ?= $(CHECKS_CLUSTER_RESULTS)/6_final.spef
# the partition's parasitics, with CORNER standing for slow or fast
CHECKS_PARTITION_SPEF ?= $(CHECKS_PARTITION_VIEWS)/tfp_partition_CORNER.spef

.PHONY: checks scan-sim-partition scan-sim-cluster four-state flat-timing flat-timing-stage checks-partition checks-cluster ir-table ir-doc partition-clock \
  stagger-routed

checks: four-state scan-sim-partition checks-partition scan-sim-cluster checks-cluster flat-timing stagger-routed ir-table

# scan shift, capture and unload through every chain of the final netlists
scan-sim-partition:
	mkdir -p build/scan_sim
	$(CHECKS_PYTHON) scripts/scan_sim.py --top tfp_partition --netlist $(CHECKS_PARTITION_NETLIST) \
	  --models $(CHECKS_MACRO_MODELS) --out build/scan_sim/partition --timeout 1800 | tee build/scan_sim/partition.log; \
	  exit $${PIPESTATUS[0]}

scan-sim-cluster:
	mkdir -p build/scan_sim
	$(CHECKS_PYTHON) scripts/scan_sim.py --top tfp_cluster --netlist $(CHECKS_CLUSTER_NETLIST) \
	  --partition-netlist $(CHECKS_PARTITION_NETLIST) --models $(CHECKS_MACRO_MODELS) \
	  --out build/scan_sim/cluster --timeout 5400 | tee build/scan_sim/cluster.log; \
	  exit $${PIPESTATUS[0]}

# no unknown control output after each reset, on the RTL: the top at its ports, and the partition at its own
# ports at both ends of the range of CONTEXTS (4, and 12 as instantiated), where scan_out must also be low;
# every run is made, and the target fails if any did
FOUR_STATE_CONTEXTS ?= 4 12
four-state:
	mkdir -p build/checks
	status=0; \
	$(CHECKS_PYTHON) scripts/four_state.py --out build/checks/four_state | tee build/checks/four_state.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for contexts in $(FOUR_STATE_CONTEXTS); do \
	  $(CHECKS_PYTHON) scripts/four_state.py --level partition --contexts $$contexts \
	    --out build/checks/four_state_partition_$$contexts | tee build/checks/four_state_partition_$$contexts.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# timing of the top with every partition read from its own netlist and parasitics, a session for each
# mode and corner
FLAT_DIR ?= build/flat
FLAT_MODES ?= func shift capture
flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  corners="slow fast"; test $$mode = shift && corners="slow typ fast"; \
	  for corner in $$corners; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_DIR) FLOW_HOME=$(FLOW_HOME) \
	    FLAT_TOP_NETLIST=$(CHECKS_CLUSTER_NETLIST) FLAT_TOP_SPEF=$$(echo $(CHECKS_CLUSTER_SPEF) | sed "s/CORNER/$$corner/") \
	    FLAT_PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) \
	    FLAT_PARTITION_SPEF=$$(echo $(CHECKS_PARTITION_SPEF) | sed "s/CORNER/$$corner/") \
	      timeout 1800 $(CHECKS_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|CLASS) ' $(FLAT_DIR)/$${mode}_$$corner.log || { echo "FAIL $${mode}_$$corner: no result"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The same flat timing on the top's database after the tree (FLAT_STAGE=cts, placement parasitics) or
# after global routing (FLAT_STAGE=grt, global-route parasitics), to judge the tree before the detailed
# route. The partitions are read routed, as at the end. A rebuild stops above FLAT_SKEW_STOP_PS of skew
# at either corner (the specification's limit is 100 ps on the final databases).
FLAT_STAGE ?= grt
FLAT_SKEW_STOP_PS ?= 95
FLAT_STAGE_ODB_cts = 4_cts.odb
FLAT_STAGE_ODB_grt = 5_1_grt.odb
flat-timing-stage:
	mkdir -p build/flat_$(FLAT_STAGE)
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CURDIR)/scripts/flat_stage.tcl RUN_LOG_NAME_STEM=7_flat_$(FLAT_STAGE) \
	  FLAT_STAGE=$(FLAT_STAGE) FLAT_STAGE_ODB=$(FLAT_STAGE_ODB_$(FLAT_STAGE)) FLAT_STAGE_DIR=$(CURDIR)/build/flat_$(FLAT_STAGE))
	FLAT_SKEW_STOP_PS=$(FLAT_SKEW_STOP_PS) $(MAKE) --no-print-directory flat-timing FLAT_DIR=build/flat_$(FLAT_STAGE) \
	  CHECKS_CLUSTER_NETLIST=build/flat_$(FLAT_STAGE)/tfp_cluster.v CHECKS_CLUSTER_SPEF=build/flat_$(FLAT_STAGE)/tfp_cluster_CORNER.spef

# budgets and floorplan on the final databases
checks-partition:
	mkdir -p build/checks
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DB=$(CHECKS_PARTITION_ODB) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl \
	  | tee build/checks/partition_floorplan.log; status=$${PIPESTATUS[0]}; \
	CHECK_DB=$(CHECKS_PARTITION_ODB) $(CHECKS_OPENROAD) scripts/check_final.tcl | tee build/checks/partition_final.log; \
	  final=$${PIPESTATUS[0]}; test $$status -eq 0 && test $$final -eq 0

checks-cluster:
	mkdir -p build/checks
	CHECK_DB=$(CHECKS_CLUSTER_ODB) CHECK_PARTITION_DB=$(CHECKS_PARTITION_ODB) $(CHECKS_OPENROAD) scripts/check_final.tcl \
	  | tee build/checks/cluster_final.log; exit $${PIPESTATUS[0]}

# each rail's drop over both levels in func and shift, from the last full sign-off runs, against the
# specification's 3%
CHECKS_SIGNOFF ?= build/signoff
ir-table:
	mkdir -p build/checks
	$(CHECKS_PYTHON) scripts/ir_table.py --out build/checks/ir_table.rst \
	  --func-partition $(CHECKS_SIGNOFF)/tfp_partition/report.json --func-cluster $(CHECKS_SIGNOFF)/tfp_cluster/report.json \
	  --shift-partition $(CHECKS_SIGNOFF)/tfp_partition_shift/report.json \
	  --shift-cluster $(CHECKS_SIGNOFF)/tfp_cluster_shift/report.json --run "$(IR_RUN)"

# the committed IR table and the maps of the top's VDD in each mode, on one scale (the specification's
# 2.0% of 0.7 V), from the same runs; IR_RUN names them
ir-doc: ir-table
	cp build/checks/ir_table.rst doc/ir_table.rst
	$(CHECKS_PYTHON) scripts/ir_map.py $(CHECKS_SIGNOFF)/tfp_cluster/ir/VDD.voltage.csv doc/images/cluster_ir_func.png --scale-mv 14
	$(CHECKS_PYTHON) scripts/ir_map.py $(CHECKS_SIGNOFF)/tfp_cluster_shift/ir/VDD.voltage.csv doc/images/cluster_ir_shift.png --scale-mv 14

# the stagger gaps and the shift gates' gating checks on the routed top with its own parasitics
stagger-routed:
	$(MAKE) cluster-stagger CLUSTER_STAGGER_ODB=$(CURDIR)/$(CHECKS_CLUSTER_ODB) CLUSTER_STAGGER_SPEF=$(CURDIR)/$(CHECKS_CLUSTER_SPEF)

# The partition's clock at its macros against its registers on the routed netlist, a session for each corner
# with that corner's parasitics: arrivals, the lead, the worst hold at each macro's inputs with its launch and
# capture clock, and setup into and out of the macros. A report, outside make checks.
PARTITION_CLOCK_DIR ?= build/partition_clock
partition-clock:
	mkdir -p $(PARTITION_CLOCK_DIR)
	status=0; for corner in slow fast; do \
	  PCLK_CORNER=$$corner PCLK_NETLIST=$(CHECKS_PARTITION_NETLIST) \
	  PCLK_SPEF=$$(echo $(CHECKS_PARTITION_SPEF) | sed "s/CORNER/$$corner/") FLOW_HOME=$(FLOW_HOME) \
	    timeout 1800 $(CHECKS_STA) scripts/partition_clock.tcl > $(PARTITION_CLOCK_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E "^($$corner|FAIL) " $(PARTITION_CLOCK_DIR)/$$corner.log | grep -v " macro g_\| macro u_" \
	    || { echo "FAIL partition clock $$corner: no result"; status=1; }; \
	done; exit $$status
