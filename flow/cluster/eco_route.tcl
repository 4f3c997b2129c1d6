# The route after the hold repair of every mode: global routes for the nets that have lost their wires,
# then the detailed route, fill and the supply connections of the new cells.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_unconstrained.sdc w]
load_design 5_route.odb 5_eco_unconstrained.sdc
set block [ord::get_db_block]

# Global routes for the nets without wires. The stock global route on a routed database routes only those
# and keeps every other net's guides. The incremental global route used before gave 2 of C6's 14 such nets no
# guides and routed nothing for them when called again (GRT-0009 "rerouting 0 nets"), and on a copy of C5
# 12 of 30, which the detailed route then left without wires while it reported 0 markers. Every net
# without wires must have guides here, and wires after the detailed route.
proc eco_open_nets { block } {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        lappend open $net
    }
    return $open
}
proc eco_global_route { block } {
    set open [eco_open_nets $block]
    if {![llength $open]} {
        return 0
    }
    source $::env(CLUSTER_FLOW)/grt.tcl
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
    set unguided [lmap net $open {expr {[llength [$net getGuides]] ? [continue] : [$net getName]}}]
    if {[llength $unguided]} {
        utl::error FLW 997 "hold ECO route: [llength $unguided] of [llength $open] nets without wires got no global route: [lrange $unguided 0 9]"
    }
    return [llength $open]
}
# The router can stop on a pin without an access point (DRT-1231) on a net that no repair touched, beside the
# new cells. A failed route leaves the database's other wires removed, so the session then only names the pin
# in ECO_FREE_PINS and stops, and make runs the route again in a new session from the repaired database, with
# the wires of every net so named removed first.
set free_pins $::env(ECO_FREE_PINS)
set freed 0
if {[file exists $free_pins]} {
    set stream [open $free_pins]
    foreach pin_name [split [string trim [read $stream]] "\n"] {
        set iterm [$block findITerm $pin_name]
        if {$iterm == "NULL" || [set net [$iterm getNet]] == "NULL"} {
            utl::error FLW 985 "hold ECO route: no pin $pin_name on a net"
        }
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    close $stream
}
# The tree's nets carry the tree builder's non-default rule (double spacing). On a database read back
# from disk the router holds their routed wires to it against the M2 rails, where the first route had not:
# on the routed partition, with nothing changed, its first pass found 40 markers, every one a clock net of
# the tree against VDD or VSS on M2, and on C5's top the repair stage's route kept 292 markers (261 on M2)
# through its passes and stopped on pins without access points beside them. The rule only guides new
# wires of the tree, which the repair stage never routes, and the kit's own spacing is what sign-off's
# deck checks, so it is taken off before the route.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] != "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 996 "hold ECO route: non-default rule taken off $ndr_nets nets of the clock tree"
set open [eco_global_route $block]
utl::info FLW 983 "hold ECO route: $freed nets freed at pins without access, $open nets without wires"
if {$open == 0} {
    utl::info FLW 988 "hold ECO route: no net to route; the database is left as it was"
    exit
}

# The Tcl error carries only the message's number, so the router's lines are kept as they are printed.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
set lines [utl::teeStringEnd]
if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $lines -> pin_name]} {
        set stream [open $free_pins a]
        puts $stream $pin_name
        close $stream
        utl::warn FLW 984 "hold ECO route: $pin_name has no access point; its net is freed in the next session"
    }
    error "hold ECO route: $message"
}
# the route must end clean: a net left without wires or a marker fails the stage, not only the sign-off
set unrouted [lmap net [eco_open_nets $block] {$net getName}]
if {[llength $unrouted]} {
    utl::error FLW 998 "hold ECO route: [llength $unrouted] nets without wires after the detailed route: [lrange $unrouted 0 9]"
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_eco_route_markers.odb
    utl::error FLW 986 "hold ECO route: $markers router markers left"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
