# The route after the hold repair of every mode: global routes for the nets that have lost their wires,
# then the detailed route, fill and the supply connections of the new cells.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_unconstrained.sdc w]
load_design 5_route.odb 5_eco_unconstrained.sdc
set block [ord::get_db_block]

# The incremental global route takes the nets changed within its session, so each net without wires is
# taken off its pins and put back on them.
global_route -start_incremental
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr open
}
global_route -end_incremental
utl::info FLW 983 "hold ECO route: $open nets without wires"

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
