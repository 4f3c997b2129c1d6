# Slew and hold repair on the routed top, one mode a session (ECO_MODE), before one route of everything it
# touched (eco_route.tcl). Global-route parasitics put the clock about 40 ps later than the extracted routes
# do, so a few input ports that met hold at global route miss it once routed, and a few input buffers drive
# routes longer than estimated. Hold paths of shift and capture are seen in no other mode. Each session
# reads the routes' extracted parasitics, places only the new cells, and removes the wires of the nets that
# they touch, so that the route after the last mode takes them all. A detailed route after each mode
# would check the whole top three times.
source $::env(SCRIPTS_DIR)/load.tcl
# The design is loaded without constraints, since the mode's own file must not be read on top of the
# functional one, whose case analysis and exceptions would stay in force.
close [open $::env(RESULTS_DIR)/5_eco_unconstrained.sdc w]
load_design 5_route.odb 5_eco_unconstrained.sdc
source flow/common/summary.tcl
source flow/common/layout_report.tcl

# The routes' parasitics come from a session of their own (eco_extract.tcl): extraction in this one
# would drop the router's patches from the database that it writes.
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(CLUSTER_ROOT)/constraints/cluster/$mode.sdc
set_propagated_clock [all_clocks]
# In capture the core clock's ports carry func's setup budget, so that the hold repair, which keeps setup
# above its margin, does not spend func's setup on them (flow/cluster/func_budgets.tcl).
if {$mode eq "capture"} {
    source $::env(CLUSTER_FLOW)/func_budgets.tcl
    apply_func_port_budgets $::env(CLUSTER_ROOT)/constraints/cluster/func.sdc \
        $::env(CLUSTER_ROOT)/constraints/cluster/capture.sdc scan_clk $outside
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set block [ord::get_db_block]
set hold_before [worst_slack -corner fast -min]
set setup_before [worst_slack -corner slow -max]

# the cells before the repair stay where they are
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
remove_fillers
# Slew and capacitance first, once, with small buffers only: C4's repair here added BUFx12f and BUFx24
# among locked neighbours, and the route around them ended with 337 markers on M2 against the rails.
if {$mode eq "func"} {
    set_dont_use $::env(CLUSTER_ECO_DONT_USE)
    repair_design
}
unset_dont_use $::env(HOLD_CELLS)
# Hold repair keeps setup at a margin that covers the gap between this session's timing and sign-off's:
# on C12 the ECO's check read func setup 6.8 ps where sign-off read -13.8 on the same routed top.
repair_timing -hold -hold_margin $::env(CLUSTER_ECO_HOLD_MARGIN_PS) -setup_margin $::env(CLUSTER_ECO_SETUP_MARGIN_PS) -verbose
set_dont_use $::env(HOLD_CELLS)

set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend changed $inst
        continue
    }
    # a resized cell may have grown into its neighbours, so it moves with the new cells
    if {[lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 0]
    }
}

# a repair that finds nothing changes nothing
if {![llength $changed]} {
    utl::info FLW 987 [format "hold ECO in %s: nothing to repair (hold %.1f ps at FF, setup %.1f ps at SS); the database is left as it was" \
        $mode $hold_before $setup_before]
    exit
}

# the wires of every net on a new or resized cell are routed again after the last mode
set touched 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
utl::info FLW 980 [format "hold ECO in %s: %d cells new or resized, %d wires removed; before it, hold %.1f ps at FF and setup %.1f ps at SS" \
    $mode [llength $changed] $touched $hold_before $setup_before]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
