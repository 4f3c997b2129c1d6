include flow/common/asap7.mk
include $(CLUSTER_BUILD)/die.mk

export DESIGN_NAME = tfp_cluster
export DESIGN_NICKNAME = tfp_cluster

# synthesis
# The partitions are hard macros, read as their abstract and timing views, so only the top's RTL is given.
export VERILOG_FILES = $(CLUSTER_RTL)
export SDC_FILE = $(CLUSTER_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL = $(CLUSTER_FLOW)/synth.tcl

# partition views, one per corner
export ADDITIONAL_LEFS = $(CLUSTER_VIEWS)/tfp_partition.lef
export ADDITIONAL_LIBS = $(CLUSTER_VIEWS)/tfp_partition_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLUSTER_VIEWS)/tfp_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLUSTER_VIEWS)/tfp_partition_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
# The placer places the pins again within the footprint's regions. The channel regions need M3 beside
# M5 to hold the scan ports.
export IO_PLACER_V = M3 M5
export PLACE_DENSITY = 0.55
# The timing-driven global placer diverged (GPL-0307) at the stock step of 1.05 with the spine regions.
export MAX_PLACE_STEP_COEF = 1.02
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/repair.tcl

# clock tree
# The trunk, the root buffers, the branches and the column points are built by script in SLVT; the tree
# builder builds the quarter trees below them. The quarters are aimed at the middle of the partition's
# register insertion (min and max over its registers and macros, slow late and fast early, from the
# routed partition's clock report).
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CLUSTER_STRUCTURE_BUFFER = BUFx12f_ASAP7_75t_SL
export CLUSTER_TRUNK_STAGES = 2
export CLUSTER_SCAN_TRUNK_STAGES = 3
export CLUSTER_BRANCH_STAGES = 3
export CLUSTER_DELAY_LINE_CELL = HB4xp67_ASAP7_75t_SL
export CLUSTER_DELAY_LINE_EXTENSION = 9
export CLUSTER_SHIFT_GATE_DELAY_CELL = HB4xp67_ASAP7_75t_R
export CLUSTER_SHIFT_GATE_DELAY_STAGES = 2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_repair.tcl
export CLUSTER_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLUSTER_PARTITION_INSERTION_PS = 116 190 67 99
# The quarters' registers are aimed at the partitions' mean register arrival at SS. Flat timing of C4
# (run S1) put the partitions' registers 188 ps after their clock pins on average at SS (461.0 ps
# against 273.3 ps at u_partition_0, from 130 ps at its macros to 204 ps at its latest register),
# while aiming at the middle of the partition's insertion (116 to 190 ps) had put the top's registers
# 30 to 50 ps before them (u_reorder 430.2 ps, u_management 410.9 ps on average), which made the flat
# setup miss from the partitions' result registers into u_reorder.
export CLUSTER_PARTITION_REGISTER_PS = 188
# A set of quarter registers is moved when its mean lies outside this window around the target: from
# 20 ps before to 15 ps after, inside the partitions' own register spread. A delay cell moves a set by
# about 30 ps.
export CLUSTER_QUARTER_WINDOW_PS = -20 15
# The routed top's groups are matched at their partitions' clock pins to within this much at SS, by flavour
# swaps on each earlier group's root and branch buffers before the repair stage (column_balance.tcl).
export CLUSTER_COLUMN_BALANCE_PS = 1.5

# timing repair after the tree and at global route
# Hold is repaired at the tree and in the global-route stage's own session only to the SDC's hold
# uncertainty (10 ps in every mode), since the global route repairs every mode again. C5 repaired to
# 24 ps at the tree, which put a hold cell on nearly every scan path of the top (3,529 of 3,712) and
# brought the top's hold cells to 8.23% of its cell area; its routed hold kept 14.8, 9.5 and 23.3 ps at
# FF in func, capture and shift.
export HOLD_SLACK_MARGIN = 0
# Each mode is then repaired at global route to the hold it lost from the global to the detailed route
# on C5 plus 5 ps: func 9.2, capture 13.2 and shift 0.8 ps lost. GRT_HOLD_LIMIT_PS_<mode> is that figure
# rounded, and the stage's judgement (flow/cluster/grt_check.tcl) holds each mode to it;
# GRT_HOLD_MARGIN_PS_<mode> repairs to 1 ps above it, since a repair can end a little short. Scan paths
# (Q to SI, into a partition's scan_in) are the shift mode's: their margin and limit are shift's in every
# mode (flow/cluster/grt_modes.tcl).
export GRT_HOLD_LIMIT_PS_func = 15
export GRT_HOLD_LIMIT_PS_capture = 18
export GRT_HOLD_LIMIT_PS_shift = 6
export GRT_HOLD_MARGIN_PS_func = 16
export GRT_HOLD_MARGIN_PS_capture = 19
export GRT_HOLD_MARGIN_PS_shift = 7
# The top's hold cells at global route, as a share of its cell area, above which the stage stops: the
# specification's limit is under 8% on the final database, and the aim is about 5% (C4: 3.77%).
export GRT_HOLD_SHARE_LIMIT = 6
# The functional session after the test modes' hold repair also repairs setup, with a margin for the
# paths from the partitions into the top, which flat timing of C4 found 15 ps worse than the partition
# model (-8.1 ps against +7.2 ps into u_reorder).
export GRT_SETUP_MARGIN_PS = 10
export HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# routing
# Slews grew by up to 28% from the global to the detailed route on C4 (to 0.327 ns against 0.32 at the
# key registers of u_stream_hash and at output buffers), so slew is repaired with 40% of margin at
# placement and at the global route, and capacitance with 20%.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
# The repair stage on the routed top uses small buffers only.
export CLUSTER_ECO_DONT_USE = BUFx10_ASAP7* BUFx12_ASAP7* BUFx12f_ASAP7* BUFx16f_ASAP7* BUFx24_ASAP7*
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_ROOT)/flow/common/route.tcl
export ROUTE_REPORT_TCL = $(CLUSTER_FLOW)/route_report.tcl
export ROUTE_SETUP_LIMIT_PS = -25
export ROUTE_HOLD_LIMIT_PS = 0
export CLUSTER_ECO_HOLD_MARGIN_PS = 5
# The routed top's hold repair keeps setup 25 ps clear: the ECO's own timing read func setup 20.6 ps better
# than sign-off did on C12 (6.8 against -13.8 ps, verdict_ready into u_reorder).
export CLUSTER_ECO_SETUP_MARGIN_PS = 25

# final report and layout
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final.tcl
export POST_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_report.tcl
export ADDITIONAL_GDS = $(CLUSTER_ROOT)/build/partition/results/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CLUSTER_VIEWS)/tfp_partition_typ.lib
