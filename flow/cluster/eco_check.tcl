# Setup and hold of one mode (ECO_MODE) on the repaired top, with its extracted routes, after the hold
# repair of every mode. The stage fails on a negative slack.
source $::env(SCRIPTS_DIR)/load.tcl
# The design is loaded without constraints, since the mode's own file must not be read on top of the
# functional one, whose case analysis and exceptions would stay in force.
close [open $::env(RESULTS_DIR)/5_eco_unconstrained.sdc w]
load_design 5_route.odb 5_eco_unconstrained.sdc

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

set report $::env(REPORTS_DIR)/5_eco_check_$mode.rpt
set out [open $report w]
set failed 0
foreach corner $::env(CORNERS) {
    foreach {kind min_max} {setup -max hold -min} {
        set slack [worst_slack -corner $corner $min_max]
        puts $out [format "%-8s %-5s %-5s %8.1f ps" $mode $corner $kind $slack]
        if {$slack < 0} {
            incr failed
        }
    }
}
close $out
puts [exec cat $report]
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 >> $report
if {$failed} {
    utl::error FLW 982 "$failed negative slacks in $mode after the hold repair, see $report"
}
