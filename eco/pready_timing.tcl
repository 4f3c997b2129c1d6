# The paths through the pready ECO's gate in one mode (ECO_MODE) on the routed top with its extracted routes, at
# every corner: from the APB reset synchronizer and from the register to the port, setup and hold.
# Run: make -f Makefile -f eco/pready_reset.mk eco-pready-timing, after eco-pready-reset.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_unconstrained.sdc w]
load_design 5_route.odb 5_eco_unconstrained.sdc
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set through [get_pins u_apb_target/pready_reset_gate/*]
if {![llength $through]} {
    utl::error FLW 1206 "pready timing: no gate u_apb_target/pready_reset_gate"
}
foreach corner $::env(CORNERS) {
    foreach min_max {max min} {
        puts "== $mode $corner $min_max, through u_apb_target/pready_reset_gate/B and /A to pready"
        report_checks -path_delay $min_max -corner $corner -through [get_pins u_apb_target/pready_reset_gate/B] \
            -to [get_ports pready] -format end -unconstrained
        report_checks -path_delay $min_max -corner $corner -through [get_pins u_apb_target/pready_reset_gate/A] \
            -to [get_ports pready] -format end -unconstrained
    }
}
report_checks -path_delay max -corner slow -through [get_pins u_apb_target/pready_reset_gate/B] -to [get_ports pready] \
    -digits 1 -unconstrained
