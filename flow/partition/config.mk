include flow/common/asap7.mk

export DESIGN_NAME = tfp_partition
export DESIGN_NICKNAME = tfp_partition

PARTITION_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
export VERILOG_FILES = $(PARTITION_RTL)
export SDC_FILE = constraints/partition/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
PARTITION_MACROS = fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PARTITION_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export POST_SYNTH_TCL = flow/partition/synth.tcl

# floorplan
# Utilization counts standard cells, the hold-buffer budget and the macros' LEF outlines over the core.
export PARTITION_UTILIZATION = 0.54
export PARTITION_ASPECT = 1.5
export PARTITION_HOLD_BUDGET_UM2 = 460
export PARTITION_MARGIN_UM = 0.54
# The outline frozen with the RTL (3:2 at 54%). The sizing from each netlist is reported beside it; a netlist a
# few um2 smaller would take a row off and break the top's column pitch.
export PARTITION_DIE_UM = 154.332 102.870
export PRE_FLOORPLAN_TCL = flow/partition/floorplan.tcl
export FOOTPRINT_TCL = flow/partition/pins.tcl
export MACRO_PLACEMENT_TCL = flow/partition/macros.tcl
# regfile pairs west to east by wrapper path: meter buckets, recovery state, counters
export PARTITION_REGFILE_PAIRS = g_state_word[1] g_state_word[0] g_state_word[2]
export MACRO_PLACE_HALO = 1 1
# Rows stop outside the grid's macro halo of 1 um. Rows left inside it above and below the identification
# SRAM had no strap over 33 um of their rails and read 0.7% of static drop.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/partition/pdn.tcl
export POST_PDN_TCL = flow/common/supply_check.tcl
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/partition/place.tcl

# clock tree
# The macros' clock pins are taken off the clock net for the tree and hang on a branch of their own after it.
export PRE_CTS_TCL = flow/partition/cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/partition/cts_repair.tcl
export PARTITION_SDC = constraints/partition/func.sdc
# The tap choice aims the macros' slow-corner lead at 45 ps on the routed partition, from its estimate plus the
# 10.1 ps that routing added on release 1.0 (36.6 ps at the tap choice, 46.7 ps routed). The last stage then
# sets the routed lead to about 30 ps by the macro branch buffers' flavour, keeping every macro input at
# least 10 ps (the hold margin below) above its hold requirement at the fast corner.
export PARTITION_MACRO_TAP_LEAD_PS = 45
export PARTITION_MACRO_LEAD_GROWTH_PS = 10.1
export PARTITION_MACRO_LEAD_PS = 30
export PARTITION_MACRO_LEAD_BAND_PS = 5
export PARTITION_MACRO_HOLD_MARGIN_PS = 10

# timing repair after the tree and at global route
# Routing took 5 to 10 ps of hold slack from the global-route estimate, and flat timing at the top takes
# about 5 ps more, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10
export HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# routing
# Extraction after routing gave a few long scan-out nets 9% more slew than the global-route estimate, so
# slew is repaired with a margin.
export SLEW_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/common/route.tcl
# A path from a scan input is its port buffer and one wire to the chain's first flop, and legalisation and
# the detailed route took 12.9 ps of hold from one that the global route had repaired to 10.0 ps (P7:
# scan_in[8], -2.9 ps routed), so those paths are repaired to 25 ps.
export ROUTE_SCAN_PORT_HOLD_MARGIN_PS = 25
export ROUTE_SETUP_LIMIT_PS = -25
export ROUTE_HOLD_LIMIT_PS = 0

# final report and views
# Routing can leave a few ps of setup at the slow corner that global route did not show. Cells on those
# paths take the SLVT flavour of the same footprint, which changes no wire.
export PRE_FINAL_REPORT_TCL = flow/partition/eco.tcl
export PARTITION_ECO_SETUP_MARGIN_PS = 3
export PARTITION_ECO_HOLD_MARGIN_PS = 4
export POST_FINAL_REPORT_TCL = flow/partition/final.tcl
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
