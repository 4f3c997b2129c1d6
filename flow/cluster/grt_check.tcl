# The judgement ahead of the detailed route, one mode a session (GRT_MODE), on the globally routed top
# after every repair of the stage, with the global routes' parasitics: setup met at the slow corner, hold
# of at least GRT_HOLD_LIMIT_PS at the fast one (C4's loss of hold from the global to the detailed route
# plus 5 ps), and no slew or capacitance above 90% of its limit. Global routing has already stopped the
# flow on overflow. The stage fails on any of them, so that the detailed route starts only from a
# database that meets them.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_1_grt_unconstrained.sdc w]
load_design 5_1_grt.odb 5_1_grt_unconstrained.sdc
if {![grt::have_routes]} {
    utl::error FLW 972 "global-route check: the database holds no global routes"
}
set mode $::env(GRT_MODE)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(CLUSTER_FLOW)/grt.tcl
estimate_parasitics -global_routing

set report $::env(REPORTS_DIR)/5_1_grt_check_$mode.rpt
set out [open $report w]
set failed {}
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
set hold_slow [worst_slack -corner slow -min]
set setup_fast [worst_slack -corner fast -max]
# slack over limit of the worst pin, over both corners: 0.1 is 90% of the limit
set slew_ratio [sta::max_slew_check_slack_limit]
set cap_ratio [sta::max_capacitance_check_slack_limit]
puts $out [format "%-8s setup SS %8.1f ps  setup FF %8.1f ps  hold FF %8.1f ps  hold SS %8.1f ps" $mode $setup $setup_fast \
    $hold $hold_slow]
puts $out [format "%-8s worst slew at %.1f%% of its limit, worst capacitance at %.1f%% of its limit" $mode \
    [expr {100.0 * (1.0 - $slew_ratio)}] [expr {100.0 * (1.0 - $cap_ratio)}]]
if {$setup < 0} {
    lappend failed [format "setup %.1f ps at SS" $setup]
}
if {$hold < $::env(GRT_HOLD_LIMIT_PS)} {
    lappend failed [format "hold %.1f ps at FF, under %s ps" $hold $::env(GRT_HOLD_LIMIT_PS)]
}
if {$slew_ratio < 0.1} {
    lappend failed [format "slew at %.1f%% of its limit" [expr {100.0 * (1.0 - $slew_ratio)}]]
}
if {$cap_ratio < 0.1} {
    lappend failed [format "capacitance at %.1f%% of its limit" [expr {100.0 * (1.0 - $cap_ratio)}]]
}
close $out
puts [exec cat $report]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_check_${mode}_electrical.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
if {[llength $failed]} {
    utl::error FLW 973 "global-route check in $mode: [join $failed {; }], see $report"
}
