# Repairs on the globally routed top in one mode a session (GRT_MODE), after the global-route stage's own
# session (flow/common/route.tcl), which repairs functional hold only to the SDC's uncertainty: hold in
# shift, then in capture, then setup and hold in func, since hold cells on shared paths cost setup. Each
# session reads the global routes that the database keeps, repairs with the global routes' parasitics,
# places the new cells and routes their nets globally again. The detailed route then starts from this
# database.
#
# Each mode's hold is repaired to the hold it lost from the global to the detailed route on C5 plus 5 ps
# and 1 ps more (GRT_HOLD_MARGIN_PS_<mode>): func lost 9.2 ps, capture 13.2 and shift 0.8. The scan paths
# (Q to SI of a top flop, into a partition's scan_in) are the shift mode's own and are repaired to shift's
# margin in every mode that times them. In shift, OpenSTA passes no clock through a clock gate whose SE is
# held at 1, so the registers behind the top's clock gates are unclocked there and their scan paths
# untimed (signoff times them); func times the same wires with the gates clocking, and C6's first global
# route found 776 of them short of shift's margin in func with none in shift. Capture's constraints
# disable the scan checks. So in func and capture every path is first repaired to shift's margin, then
# the scan paths are set aside by a hold false path, which lives only in this session, and the rest is
# repaired to the mode's own margin. In that order a hold cell put on a scan path, which takes the scan
# load off the flop's output and speeds its functional paths, is seen by the second repair.
#
# Hold cells that capture adds on paths it shares with func can cost func setup at SS (C6: -103 ps after
# capture's session), and func's setup repair can then take capture's hold back (C6: 19.1 to 14.6 ps), so
# capture and func run twice (CLUSTER_GRT_REPAIR_MODES), and func's setup repair keeps the hold cells in
# place (-skip_buffer_removal).
source $::env(SCRIPTS_DIR)/load.tcl
# The design is loaded without constraints, since the mode's own file must not be read on top of the
# functional one, whose case analysis and exceptions would stay in force.
close [open $::env(RESULTS_DIR)/5_1_grt_unconstrained.sdc w]
load_design 5_1_grt.odb 5_1_grt_unconstrained.sdc
source flow/common/summary.tcl
source $::env(CLUSTER_FLOW)/hold_classes.tcl
if {![grt::have_routes]} {
    utl::error FLW 970 "global-route repair: the database holds no global routes"
}

set mode $::env(GRT_MODE)
set margin $::env(GRT_HOLD_MARGIN_PS_$mode)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
# In capture the core clock's ports carry func's setup budget, so that the hold repair, which keeps setup
# above its margin, does not spend func's setup on them (flow/cluster/func_budgets.tcl).
if {$mode eq "capture"} {
    source $::env(CLUSTER_FLOW)/func_budgets.tcl
    apply_func_port_budgets $::env(CLUSTER_ROOT)/constraints/cluster/func.sdc \
        $::env(CLUSTER_ROOT)/constraints/cluster/capture.sdc scan_clk $outside
}
# The routing layers of the stage, for the parasitics of the nets that are routed again.
source $::env(CLUSTER_FLOW)/grt.tcl
estimate_parasitics -global_routing
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set hold_before [worst_slack -corner fast -min]
set setup_before [worst_slack -corner slow -max]

set hold_names_before [hold_cell_names $block]
utl::info FLW 992 "global-route repair in $mode: hold cells before it: [hold_class_line $block $hold_names_before]"
set scan_pins [concat [get_pins -hierarchical */SI] [get_pins -quiet u_partition_*/scan_in*]]

global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -skip_buffer_removal
}

# In shift and capture an input's hold cells go behind its input buffer, where the repair can give them to
# the loads that need them. On the port's own net they delay every load: capture's cells on verdict_ready cost
# the verdict register's enable in func about 290 ps, and func's repair of that took capture's hold back to
# -11.9 ps. Behind the buffer the same pair of sessions ended at -3.3 ps on C12, short of the check's margin,
# before capture carried func's port budgets.
set port_nets {}
if {$mode ne "func"} {
    set port_nets [get_nets [lmap port [all_inputs] {get_full_name $port}]]
    set_dont_touch $port_nets
}
unset_dont_use $::env(HOLD_CELLS)
# Every hold repair keeps setup at the setup repair's margin: on C12, hold cells that the repairs put on
# verdict_ready's paths left func setup 6.8 ps at the ECO's check and -13.8 ps in sign-off.
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS_shift) -setup_margin $::env(GRT_SETUP_MARGIN_PS)
if {$mode ne "shift"} {
    set_false_path -hold -to $scan_pins
    repair_timing -hold -hold_margin $margin -setup_margin $::env(GRT_SETUP_MARGIN_PS)
    unset_path_exceptions -hold -to $scan_pins
}
set_dont_use $::env(HOLD_CELLS)
if {[llength $port_nets]} {
    unset_dont_touch $port_nets
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_$mode.rpt
check_placement -verbose

estimate_parasitics -global_routing
utl::info FLW 971 [format "global-route repair in %s: %d cells added; hold at FF %.1f -> %.1f ps, setup at SS %.1f -> %.1f ps" \
    $mode [expr {[llength [$block getInsts]] - $cells_before}] $hold_before [worst_slack -corner fast -min] \
    $setup_before [worst_slack -corner slow -max]]
set known [dict create]
foreach name $hold_names_before {
    dict set known $name 1
}
set hold_names_new {}
foreach name [hold_cell_names $block] {
    if {![dict exists $known $name]} {
        lappend hold_names_new $name
    }
}
utl::info FLW 993 "global-route repair in $mode: hold cells added: [hold_class_line $block $hold_names_new]"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
