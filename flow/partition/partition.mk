include flow/common/orfs.mk

PARTITION_CONFIG = flow/partition/config.mk
PARTITION_LEVEL ?= partition
PARTITION_BUILD = build/$(PARTITION_LEVEL)
PARTITION_PLACED = $(PARTITION_BUILD)/results/3_place.odb

# scripts of the stages after placement, and of the last stage alone
PARTITION_LAYOUT_SCRIPTS = flow/partition/cts.tcl flow/partition/cts_repair.tcl flow/common/restitch.tcl flow/common/route.tcl \
  flow/common/layout_report.tcl
PARTITION_FINISH_SCRIPTS = flow/partition/eco.tcl flow/partition/eco_swaps.tcl flow/partition/final.tcl \
  flow/common/routed_image.tcl

# scripts that only read the routed database
PARTITION_VIEW_SCRIPTS = flow/partition/views.tcl

.PHONY: partition-synth partition-floorplan partition-place partition-report partition-check partition-early
.PHONY: partition-cts partition-route partition-final partition-drc partition-views

# The stock flow rebuilds on new RTL but not on new scripts or constraints, so those restart it from synthesis,
# new scripts of the later stages restart it from the clock tree, and those of the last stage from the fill.
# New view scripts restart nothing.
$(PARTITION_BUILD)/flow.stamp: $(filter-out $(PARTITION_LAYOUT_SCRIPTS) $(PARTITION_FINISH_SCRIPTS) $(PARTITION_VIEW_SCRIPTS) flow/partition/partition.mk,$(wildcard flow/common/* flow/partition/* constraints/partition/*))
	rm -rf $(PARTITION_BUILD)/results
	mkdir -p $(PARTITION_BUILD)
	touch $@

$(PARTITION_BUILD)/layout.stamp: $(PARTITION_BUILD)/flow.stamp $(PARTITION_LAYOUT_SCRIPTS)
	rm -f $(PARTITION_BUILD)/results/[4-6]_* $(PARTITION_BUILD)/results/tfp_partition*
	touch $@

$(PARTITION_BUILD)/finish.stamp: $(PARTITION_BUILD)/layout.stamp $(PARTITION_FINISH_SCRIPTS)
	rm -f $(PARTITION_BUILD)/results/6_* $(PARTITION_BUILD)/results/tfp_partition*
	touch $@

partition-synth: $(PARTITION_BUILD)/flow.stamp
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),synth)

partition-floorplan: partition-synth
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),floorplan)

partition-place: partition-floorplan
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),place)
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),run RUN_SCRIPT=flow/partition/report.tcl RUN_LOG_NAME_STEM=3_report)
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),elapsed)

# placement figures and picture again, without placing
partition-report:
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),run RUN_SCRIPT=flow/partition/report.tcl RUN_LOG_NAME_STEM=3_report)

partition-check:
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DB=$(PARTITION_PLACED) $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

partition-early:
	signoff run signoff/tfp_partition.toml --early $(PARTITION_PLACED) --out build/signoff_early_partition -j 4

partition-cts: partition-place $(PARTITION_BUILD)/layout.stamp
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),cts)

# Global routing stops the flow on overflow or on timing far from met, ahead of detailed routing.
partition-route: partition-cts
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),grt)
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),route NUM_CORES=8)

# fill, the setup ECO, final timing, the GDS and the routed picture
partition-final: partition-route $(PARTITION_BUILD)/finish.stamp
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),finish)

partition-drc: partition-final
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),drc)

# Each corner's timing view is written in a session that has only that corner's libraries loaded. The views
# are written from the routed database as it stands, without remaking it.
partition-views: $(PARTITION_BUILD)/results/6_final.odb
	rm -rf $(PARTITION_BUILD)/views
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),run RUN_SCRIPT=flow/partition/views.tcl RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow)
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),run RUN_SCRIPT=flow/partition/views.tcl RUN_LOG_NAME_STEM=7_views_typ CORNERS=typ)
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),run RUN_SCRIPT=flow/partition/views.tcl RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast)

# Not a stage of the flow: the scan chains against the clock leaves of a database (scripts/scan_leaves.tcl),
# by default the tree-stage database from before the restitch, with the fast-corner hold slack of its Q to
# SI paths in the functional mode, whose hold the tree stage repairs first. Report in LEAVES_REPORT.
.PHONY: partition-scan-leaves
LEAVES_ODB ?= $(PARTITION_BUILD)/results/4_0_tree.odb
LEAVES_REPORT ?= $(PARTITION_BUILD)/reports/scan_leaves.rpt
# the tree stage's hold margin (HOLD_SLACK_MARGIN in flow/partition/config.mk)
LEAVES_MARGIN_PS ?= 10
partition-scan-leaves:
	$(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),run RUN_SCRIPT=scripts/scan_leaves.tcl RUN_LOG_NAME_STEM=9_scan_leaves \
	  LEAVES_ODB=$(LEAVES_ODB) LEAVES_REPORT=$(LEAVES_REPORT) $(if $(LEAVES_SDC),LEAVES_SDC=$(LEAVES_SDC) LEAVES_MARGIN_PS=$(LEAVES_MARGIN_PS)))

# Not a stage of the flow: the restitch stage on damaged copies of the tree-stage database, which must stop
# it with its own error, one damage a session (scripts/restitch_damage.tcl). Report in build/partition/reports.
.PHONY: partition-restitch-damage
RESTITCH_DAMAGES = chain flops port
partition-restitch-damage:
	rm -f $(PARTITION_BUILD)/reports/restitch_damage.rpt
	for damage in $(RESTITCH_DAMAGES); do \
	  $(call orfs,$(PARTITION_LEVEL),$(PARTITION_CONFIG),run RUN_SCRIPT=scripts/restitch_damage.tcl \
	    RUN_LOG_NAME_STEM=9_restitch_damage_$$damage DAMAGE=$$damage) > $(PARTITION_BUILD)/logs/9_restitch_damage_$$damage.out 2>&1; \
	  status=$$?; grep -h "^damage \|^\\[ERROR FLW-11\|^DAMAGE " $(PARTITION_BUILD)/logs/9_restitch_damage_$$damage.out \
	    >> $(PARTITION_BUILD)/reports/restitch_damage.rpt; \
	  test $$status -eq 0 || { echo "partition-restitch-damage: $$damage did not stop the stage as it must"; exit 1; }; \
	done
	cat $(PARTITION_BUILD)/reports/restitch_damage.rpt
