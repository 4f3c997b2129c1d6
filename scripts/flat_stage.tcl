# The top's netlist and estimated parasitics at one stage (FLAT_STAGE: cts or grt) for flat timing
# (scripts/flat_timing.tcl): after the tree with placement parasitics, the clock wires on M5 as the tree
# stage estimates them, or after global routing with the global routes' parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLAT_STAGE_ODB) 4_cts.sdc
set dir $::env(FLAT_STAGE_DIR)
switch $::env(FLAT_STAGE) {
    cts {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $dir/tfp_cluster.spef
    }
    grt {
        if {![grt::have_routes]} {
            utl::error FLW 975 "flat timing at global route: the database holds no global routes"
        }
        source $::env(CLUSTER_FLOW)/grt.tcl
        estimate_parasitics -global_routing -spef_file $dir/tfp_cluster.spef
    }
    default {
        utl::error FLW 976 "flat timing: no stage $::env(FLAT_STAGE)"
    }
}
write_verilog -remove_cells [find_physical_only_masters] $dir/tfp_cluster.v
# the parasitics come out one file a corner, tfp_cluster_slow.spef and tfp_cluster_fast.spef
utl::info FLW 977 "flat timing at $::env(FLAT_STAGE): netlist and parasitics in $dir"
