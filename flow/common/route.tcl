source flow/common/summary.tcl
source flow/common/layout_report.tcl
set reports $::env(REPORTS_DIR)

# The stock repair at global route is skipped, because it repairs hold with the hold cells barred. This one
# repairs slew and capacitance, then setup at both corners, then hold in the functional mode with them free.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_timing.rpt
check_placement -verbose

# figures at global route
estimate_parasitics -global_routing
report_clock_arrivals $reports/5_clock.rpt
if {[info exists ::env(ROUTE_REPORT_TCL)]} {
  source $::env(ROUTE_REPORT_TCL)
}
report_hold_buffers $reports/5_hold.rpt
report_cells $reports/5_cells.rpt
report_slack $reports/5_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/5_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/5_hold_paths.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# Global routing has already stopped the flow on overflow. Detailed routing also waits for timing within
# the limits, since it gains some setup slack and no hold slack.
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
if { $setup < $::env(ROUTE_SETUP_LIMIT_PS) || $hold < $::env(ROUTE_HOLD_LIMIT_PS) } {
  utl::error FLW 950 [format "global route: setup %.1f ps at the slow corner and hold %.1f ps at the fast one,\
    limits %s and %s ps" $setup $hold $::env(ROUTE_SETUP_LIMIT_PS) $::env(ROUTE_HOLD_LIMIT_PS)]
}
