# The route after the hold repair of every mode: global routes for the nets that have lost their wires,
# then the detailed route, fill and the supply connections of the new cells.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_unconstrained.sdc w]
load_design 5_route.odb 5_eco_unconstrained.sdc
set block [ord::get_db_block]

# The incremental global route takes the nets changed within its session, so each net without wires is
# taken off its pins and put back on them.
proc eco_global_route { block } {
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
    return $open
}
utl::info FLW 983 "hold ECO route: [eco_global_route $block] nets without wires"

# The router can stop on a pin without an access point (DRT-1231) on a net that no repair touched, beside the
# new cells. That net's wires are then removed too and the route is run again, at most five times.
for {set round 1} {1} {incr round} {
    # The Tcl error carries only the message's number, so the router's lines are kept as they are printed.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set lines [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$round > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $lines -> pin_name]} {
        error "hold ECO route: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm == "NULL" || [set net [$iterm getNet]] == "NULL" || [$net getWire] == "NULL"} {
        error "hold ECO route: $message, and no routed net to free at $pin_name"
    }
    utl::warn FLW 984 "hold ECO route: $pin_name has no access point, its net [$net getName] is routed again"
    odb::dbWire_destroy [$net getWire]
    eco_global_route $block
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
