# The judgement ahead of the detailed route, one mode a session (GRT_MODE), on the globally routed top
# after every repair of the stage, with the global routes' parasitics: setup met at the slow corner; hold
# at the fast one of at least the mode's limit GRT_HOLD_LIMIT_PS_<mode> (C5's loss of hold from the
# global to the detailed route in that mode plus 5 ps), on the scan paths (to a top flop's SI or a
# partition's scan_in) at least shift's limit in every mode, since they are the shift mode's paths; no slew
# or capacitance above 90% of its limit; and in func, the top's hold cells at most GRT_HOLD_SHARE_LIMIT
# percent of its cell area. Global routing has already stopped the flow on overflow. The stage fails on
# any of them, so that the detailed route starts only from a database that meets them.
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
source $::env(CLUSTER_FLOW)/hold_classes.tcl
estimate_parasitics -global_routing
set limit $::env(GRT_HOLD_LIMIT_PS_$mode)
set scan_limit $::env(GRT_HOLD_LIMIT_PS_shift)
set scan_pins [concat [get_pins -hierarchical */SI] [get_pins -quiet u_partition_*/scan_in*]]

set report $::env(REPORTS_DIR)/5_1_grt_check_$mode.rpt
set out [open $report w]
set failed {}
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
# Capture's constraints disable the scan checks; shift and func time them, and in those an empty answer
# stops the check.
set scan_paths [find_timing_paths -path_delay min -corner fast -to $scan_pins -group_path_count 1 -sort_by_slack]
if {[llength $scan_paths]} {
    set scan_hold [get_property [lindex $scan_paths 0] slack]
} elseif {$mode eq "capture"} {
    set scan_hold none
} else {
    utl::error FLW 995 "global-route check: no timed hold path to the [llength $scan_pins] scan inputs in $mode"
}
# the rest of the mode's paths, with the scan paths set aside
set_false_path -hold -to $scan_pins
set other_hold [worst_slack -corner fast -min]
unset_path_exceptions -hold -to $scan_pins
if {[worst_slack -corner fast -min] != $hold} {
    utl::error FLW 994 "global-route check: removing the session's false path did not restore the hold slack"
}
set hold_slow [worst_slack -corner slow -min]
set setup_fast [worst_slack -corner fast -max]
# slack over limit of the worst pin, over both corners: 0.1 is 90% of the limit
set slew_ratio [sta::max_slew_check_slack_limit]
set cap_ratio [sta::max_capacitance_check_slack_limit]
puts $out [format "%-8s setup SS %8.1f ps  setup FF %8.1f ps  hold FF %8.1f ps  hold SS %8.1f ps" $mode $setup $setup_fast \
    $hold $hold_slow]
puts $out [format "%-8s hold FF %8s ps on the scan paths (limit %s), %8.1f ps on the rest (limit %s)" $mode \
    [expr {$scan_hold eq "none" ? "untimed" : [format %.1f $scan_hold]}] $scan_limit $other_hold $limit]
puts $out [format "%-8s worst slew at %.1f%% of its limit, worst capacitance at %.1f%% of its limit" $mode \
    [expr {100.0 * (1.0 - $slew_ratio)}] [expr {100.0 * (1.0 - $cap_ratio)}]]
if {$setup < 0} {
    lappend failed [format "setup %.1f ps at SS" $setup]
}
if {$scan_hold ne "none" && $scan_hold < $scan_limit} {
    lappend failed [format "hold %.1f ps at FF on the scan paths, under %s ps" $scan_hold $scan_limit]
}
if {$other_hold < $limit} {
    lappend failed [format "hold %.1f ps at FF, under %s ps" $other_hold $limit]
}
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    set names [hold_cell_names $block]
    set line [hold_class_line $block $names]
    regexp {([0-9.]+) um2} $line -> hold_area
    set share [expr {100.0 * $hold_area / $cell_area}]
    puts $out [format "%-8s hold cells %s, %.2f%% of %.1f um2 of cells (limit %s%%)" $mode $line $share $cell_area \
        $::env(GRT_HOLD_SHARE_LIMIT)]
    puts $out "$mode [si_leaf_line $block]"
    if {$share > $::env(GRT_HOLD_SHARE_LIMIT)} {
        lappend failed [format "hold cells %.2f%% of the cell area, over %s%%" $share $::env(GRT_HOLD_SHARE_LIMIT)]
    }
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
