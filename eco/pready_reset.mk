# The pready ECO on a routed top, outside the flow and CI. The top's flow from the mended RTL needs no ECO; this
# one applies the mend to a top routed from the RTL before it. It runs from the project's root, on a build/ whose
# top has been through cluster-eco, after make cluster-synth has synthesised the mended RTL:
#   make -f Makefile -f eco/pready_reset.mk eco-pready-reset
# then make cluster-final views-cluster and the top's sign-off runs. The routed database before the ECO is kept
# as 5_route_before_pready.odb, and a second run starts from it.
.PHONY: eco-pready-reset
eco-pready-reset:
	grep -q 'pready_held\$$_SDFF_PN0_' $(CLUSTER_SYNTH_NETLIST) || \
	  { echo "eco-pready-reset: $(CLUSTER_SYNTH_NETLIST) is not synthesised from the mended RTL"; exit 1; }
	test -f $(CLUSTER_RESULTS)/5_route_before_pready.odb || cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route_before_pready.odb
	cp $(CLUSTER_RESULTS)/5_route_before_pready.odb $(CLUSTER_RESULTS)/5_route.odb
	rm -f $(CLUSTER_RESULTS)/6_*
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/pready_reset.tcl RUN_LOG_NAME_STEM=5_8_eco_pready)
	rm -f $(CLUSTER_RESULTS)/5_eco_free_pins.txt
	cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route_pready_placed.odb
	for attempt in 1 2 3 4 5 6; do \
	  cp $(CLUSTER_RESULTS)/5_route_pready_placed.odb $(CLUSTER_RESULTS)/5_route.odb; \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_8_eco_pready_route_$$attempt NUM_CORES=8 ECO_FREE_PINS=$(CLUSTER_RESULTS)/5_eco_free_pins.txt) && break; \
	  test $$attempt -lt 6 && test $$(cat $(CLUSTER_RESULTS)/5_eco_free_pins.txt 2>/dev/null | wc -l) -eq $$attempt || exit 1; \
	done
	$(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_eco_pready_extract)
	for mode in $(CLUSTER_ECO_MODES); do \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=5_8_eco_pready_check_$$mode ECO_MODE=$$mode) || exit 1; \
	done

# the paths through the ECO's gate in each mode at every corner, in build/cluster/reports/5_8_eco_pready_timing_MODE.log
.PHONY: eco-pready-timing
eco-pready-timing:
	for mode in $(CLUSTER_ECO_MODES); do \
	  $(call orfs,cluster,$(CLUSTER_CONFIG),run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/pready_timing.tcl RUN_LOG_NAME_STEM=5_8_eco_pready_timing_$$mode ECO_MODE=$$mode) \
	    > $(CLUSTER_REPORTS)/5_8_eco_pready_timing_$$mode.log || exit 1; \
	done
