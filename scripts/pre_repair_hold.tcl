# Timing of the routed top before the repair stage, which the stage's own logs give only as one slack a mode:
# the worst hold paths at FF and the worst setup path at SS in each mode, on the routed database that the
# repair stage keeps (5_route_routed.odb), with its routes' extracted parasitics. It changes no database and
# writes only under PROBE_DIR, but for an empty SDC. Two kinds of session, as the repair stage's own: PROBE_STEP=extract writes the
# parasitics, then PROBE_STEP=report one mode a session (PROBE_MODE), since a mode's case analysis and
# exceptions stay in force once read. Run by 'make cluster-pre-repair-hold'.
source $::env(SCRIPTS_DIR)/load.tcl
set dir $::env(PROBE_DIR)
set spef $dir/5_route_routed.spef
set odb 5_route_routed.odb
if {![file exists $::env(RESULTS_DIR)/$odb]} {
    utl::error FLW 1001 "no $::env(RESULTS_DIR)/$odb: the repair stage has not run on this build"
}
# the design is loaded without constraints, so that only the mode's own file is in force (load_design reads
# the file from the results folder; this empty one is the only file that the probe writes there)
set empty 9_pre_repair_unconstrained.sdc
close [open $::env(RESULTS_DIR)/$empty w]
if {$::env(PROBE_STEP) eq "extract"} {
    load_design $odb $empty
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}
if {![file exists $spef]} {
    utl::error FLW 1002 "no $spef: run the extraction step first"
}
load_design $odb $empty
set mode $::env(PROBE_MODE)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set report $dir/pre_repair_$mode.rpt
set out [open $report w]
puts $out [format "%-8s hold FF %8.1f ps   setup SS %8.1f ps" $mode [worst_slack -corner fast -min] [worst_slack -corner slow -max]]
close $out
puts [exec cat $report]
# the five worst hold endpoints at FF, one path each, then the worst setup path at SS
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 >> $report
