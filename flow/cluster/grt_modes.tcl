# Repairs on the globally routed top in one mode a session (GRT_MODE), after the functional repairs of the
# global-route stage (flow/common/route.tcl): hold in capture and in shift, whose paths no other mode
# times, then setup and hold in func again, since hold cells on shared paths cost setup. Each session
# reads the global routes that the database keeps, repairs with the global routes' parasitics, places the
# new cells and routes their nets globally again. The detailed route then starts from this database.
#
# C4 lost about 15.6 ps of hold at FF between the global and the detailed route (capture, +10.0 to
# -5.6 ps), so hold is repaired with the measured loss plus 5 ps of margin (GRT_HOLD_MARGIN_PS).
source $::env(SCRIPTS_DIR)/load.tcl
# The design is loaded without constraints, since the mode's own file must not be read on top of the
# functional one, whose case analysis and exceptions would stay in force.
close [open $::env(RESULTS_DIR)/5_1_grt_unconstrained.sdc w]
load_design 5_1_grt.odb 5_1_grt_unconstrained.sdc
source flow/common/summary.tcl
if {![grt::have_routes]} {
    utl::error FLW 970 "global-route repair: the database holds no global routes"
}

set mode $::env(GRT_MODE)
set margin $::env(GRT_HOLD_MARGIN_PS)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
# The routing layers of the stage, for the parasitics of the nets that are routed again.
source $::env(CLUSTER_FLOW)/grt.tcl
estimate_parasitics -global_routing
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set hold_before [worst_slack -corner fast -min]
set setup_before [worst_slack -corner slow -max]

global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS)
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $margin
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_$mode.rpt
check_placement -verbose

estimate_parasitics -global_routing
utl::info FLW 971 [format "global-route repair in %s: %d cells added; hold at FF %.1f -> %.1f ps, setup at SS %.1f -> %.1f ps" \
    $mode [expr {[llength [$block getInsts]] - $cells_before}] $hold_before [worst_slack -corner fast -min] \
    $setup_before [worst_slack -corner slow -max]]
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
