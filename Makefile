SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
JOBS ?= 8
# for example --record, which writes each sign-off run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-function ci-flow bench cases model clean signoff

all: partition-place cluster-place

include flow/partition/partition.mk
include flow/cluster/cluster.mk
include scripts/checks.mk

# reference model and generated bench cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# murphi models, outside ci
model:
	bash model/murphi/run.sh build/model

# The memories' views for power: sign-off adds the specification's fixed power to each instance, so the
# views' own internal power and leakage are taken out of a run-time copy.
MACRO_POWER_LIBS = $(addprefix build/macro_libs/,$(addsuffix .lib,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64))
.PHONY: macro-libs
macro-libs: $(MACRO_POWER_LIBS)
build/macro_libs/%.lib: $(ASAP7_PLATFORM)/lib/NLDM/%.lib scripts/macro_power_lib.py
	mkdir -p build/macro_libs
	$(PYTHON) scripts/macro_power_lib.py $< $@

bench: macro-libs
	signoff run signoff/tfp_cluster.toml --only lock,design,bench -j $(JOBS) --out build/ci/cluster_bench
	signoff run signoff/tfp_partition.toml --only lock,design,bench -j $(JOBS) --out build/ci/partition_bench

# the four-state simulations of the RTL at both levels' ports (scripts/checks.mk), then bench, coverage and
# mutants at both levels
ci-function: macro-libs
	$(MAKE) four-state
	signoff run signoff/tfp_cluster.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/cluster_function
	signoff run signoff/tfp_partition.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/partition_function

# the partition through placement, its floorplan check and its constraints on the placed database,
# then the top's netlist and its constraints; each step needs the one before
ci-flow:
	$(MAKE) partition-place
	$(MAKE) partition-check
	$(MAKE) partition-early
	$(MAKE) cluster-synth
	signoff run signoff/tfp_cluster.toml --early $(CLUSTER_SYNTH_NETLIST) -D partition_views=build/cluster/views -j $(JOBS) \
	  --out build/ci/cluster_early

ci: ci-function ci-flow

# Both levels from a clean checkout to GDS and views, each level's full sign-off and its shift variant as
# soon as its layout is done, then the project's own checks. The partition is signed off before the top
# starts, since the top's early IR takes the partition's power from that run. Every sign-off run and the
# checks are made even when one before them fails, so that one pass lists every miss, and the target fails
# if any of them did; any other stage that fails stops the target.
# Each stage is a make of its own, which chooses the partition's views and netlist from what build/ holds
# when it starts; the values chosen here, before the partition is routed, are not passed on to it.
# cluster-ir-early writes the bump sources from the top's grid, which the top's sign-off compares with the
# committed signoff/tfp_cluster_bumps.toml ([[rebuilt]]).
# Each stage's wall time goes to build/signoff_times.log. A run cut off resumes at a stage with
# SIGNOFF_FROM=stage, which skips the stages before it and takes their results from build/; a cut inside
# the sign-off runs loses only the run that was cut off.
SIGNOFF_CONFIGS = tfp_partition tfp_partition_shift tfp_cluster tfp_cluster_shift
SIGNOFF_STAGES = partition-final partition-views signoff-tfp_partition signoff-tfp_partition_shift cluster-place \
  cluster-ir-early cluster-cts cluster-grt cluster-route cluster-eco cluster-final views signoff-tfp_cluster \
  signoff-tfp_cluster_shift signoff-checks
SIGNOFF_FROM ?= $(firstword $(SIGNOFF_STAGES))
signoff:
	mkdir -p build
	test -n "$(filter $(SIGNOFF_FROM),$(SIGNOFF_STAGES))" || { echo "SIGNOFF_FROM: no stage $(SIGNOFF_FROM)"; exit 1; }
	started=0; failed=0; \
	for stage in $(SIGNOFF_STAGES); do \
	  test $$stage = $(SIGNOFF_FROM) && started=1; \
	  test $$started -eq 1 || { echo "$$stage skipped, resuming at $(SIGNOFF_FROM)" | tee -a build/signoff_times.log; continue; }; \
	  start=$$(date +%s); env -u CLUSTER_VIEWS -u CLUSTER_PARTITION_NETLIST $(MAKE) $$stage; status=$$?; \
	  echo "$$stage $$(( $$(date +%s) - start )) s, exit $$status" | tee -a build/signoff_times.log; \
	  case $$stage in signoff-*) test $$status -eq 0 || failed=1;; *) test $$status -eq 0 || exit $$status;; esac; \
	done; \
	exit $$failed

# One sign-off run of a configuration; its log is build/signoff_NAME.log, its reports build/signoff/NAME/.
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) signoff-checks
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%: macro-libs
	mkdir -p build
	signoff run signoff/$*.toml -j $(JOBS) $(SIGNOFF_FLAGS) > build/signoff_$*.log 2>&1; \
	status=$$?; tail -n 3 build/signoff_$*.log; exit $$status

signoff-checks:
	$(MAKE) -k checks

# Hand-off views of each level from its routed database: the GDS as built, then parasitics, abstract and
# netlist in one session, each mode's SDC in a session with every corner, and each mode's timing model in a
# session of its own for each corner.
.PHONY: views views-partition views-cluster
VIEWS_MODES = func shift capture
VIEWS_CORNERS = slow typ fast
VIEWS_CONFIG_partition = $(PARTITION_CONFIG)
VIEWS_CONFIG_cluster = $(CLUSTER_CONFIG)
views_run = $(call orfs,$(1),$(VIEWS_CONFIG_$(1)),run RUN_SCRIPT=scripts/handoff_$(2).tcl VIEW_DIR=build/views/$(1) $(3))

views:
	$(MAKE) views-partition
	$(MAKE) views-cluster

views-partition views-cluster: views-%: build/%/results/6_final.odb build/%/results/6_final.gds
	rm -rf build/views/$*
	mkdir -p build/views/$*
	cp build/$*/results/6_final.gds build/views/$*/tfp_$*.gds
	$(call views_run,$*,layout,RUN_LOG_NAME_STEM=8_views_layout CORNERS=typ)
	for mode in $(VIEWS_MODES); do \
	  $(call views_run,$*,sdc,RUN_LOG_NAME_STEM=8_views_$${mode} VIEW_MODE=$$mode VIEW_SDC=constraints/$*/$$mode.sdc \
	    CORNERS='$(VIEWS_CORNERS)') || exit 1; \
	  for corner in $(VIEWS_CORNERS); do \
	    $(call views_run,$*,liberty,RUN_LOG_NAME_STEM=8_views_$${mode}_$$corner VIEW_MODE=$$mode \
	      VIEW_SDC=constraints/$*/$$mode.sdc CORNERS=$$corner) || exit 1; \
	  done; \
	done
	scripts/check_views.sh build/views/$* tfp_$*

clean:
	rm -rf build/*
