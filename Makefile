SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
JOBS ?= 8

.PHONY: all ci ci-function ci-flow bench cases model clean signoff signoff-runs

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

bench:
	signoff run signoff/tfp_cluster.toml --only lock,design,bench -j $(JOBS) --out build/ci/cluster_bench
	signoff run signoff/tfp_partition.toml --only lock,design,bench -j $(JOBS) --out build/ci/partition_bench

# bench, coverage and mutants at both levels
ci-function:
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

# Both levels from a clean checkout to GDS and views, then the full sign-off of each level and its shift
# variant, then the project's own checks. Every run is made even when one before it fails, so that one
# pass lists every miss, and the target fails if any of them did.
signoff:
	$(MAKE) partition-final
	$(MAKE) partition-views
	$(MAKE) cluster-final
	$(MAKE) signoff-runs

signoff-runs:
	status=0; \
	for config in tfp_partition tfp_partition_shift tfp_cluster tfp_cluster_shift; do \
	  signoff run signoff/$$config.toml -j $(JOBS) > build/signoff_$$config.log 2>&1 || status=1; \
	  tail -n 3 build/signoff_$$config.log; \
	done; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
