# Slew and hold repair on the routed top, one mode a session (ECO_MODE). Global-route parasitics put the
# clock about 40 ps later than the extracted routes do, so a few input ports that met hold at global route
# miss it once routed, and a few input buffers drive routes longer than estimated. Hold paths of shift and
# capture are seen in no other mode. Each session repairs with the extracted parasitics, places only the
# new cells, and routes again the nets that they touch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/common/summary.tcl
source flow/common/layout_report.tcl

# The routes' parasitics come from a session of their own (eco_extract.tcl): extraction in this one
# would drop the router's patches from the database that it writes.
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set block [ord::get_db_block]
set hold_before [worst_slack -corner fast -min]
set setup_before [worst_slack -corner slow -max]

# the cells before the repair stay where they are
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
# Slew and capacitance first, once: a few input buffers drive routes longer than global route had them.
if {$mode eq "func"} {
    repair_design -slew_margin $::env(SLEW_MARGIN)
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CLUSTER_ECO_HOLD_MARGIN_PS) -verbose
set_dont_use $::env(HOLD_CELLS)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus [dict get $before [$inst getName]]
    }
}

# the wires of every net that a new cell touches are routed again
set touched 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
global_route -end_incremental
utl::info FLW 980 [format "hold ECO in %s: %d cells added, %d nets to route again; hold %.1f ps at the fast corner before" \
    $mode [llength $added] $touched $hold_before]

if {[llength $added]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$mode.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

utl::info FLW 981 [format "hold ECO in %s: before it, setup %.1f ps at the slow corner; the check after the last mode reports both" \
    $mode $setup_before]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
