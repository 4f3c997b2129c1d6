# An ECO on the routed top (5_route.odb after the repair stage): the APB port's pready becomes its register ANDed
# with the APB reset as the target sees it, as the RTL of tfp_apb_target has it. One AND2 goes between the
# register's output inverter and the port's output buffer; its second input is the net apb_rst_n, which the
# test-mode multiplexer drives from the APB reset synchronizer. The register takes the name that synthesis of
# the RTL gives it (pready_held), so that sign-off's proof against the synthesised netlist pairs the registers.
# Every other cell stays where it is; the new cell is placed beside the inverter, among the target's cells that
# apb_rst_n already reaches, and the wires of the three nets that it touches are removed for the route that
# follows (flow/cluster/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_unconstrained.sdc w]
load_design 5_route.odb 5_eco_unconstrained.sdc
set block [ord::get_db_block]

proc eco_stop { message } {
    utl::error FLW 1201 "pready ECO: $message"
}

# the database must be the one before the ECO, with the register under its old name
set register [$block findInst {u_apb_target/pready$_SDFF_PN0_}]
if {$register == "NULL"} {
    if {[$block findInst {u_apb_target/pready_held$_SDFF_PN0_}] != "NULL"} {
        eco_stop "the register is already named pready_held; the ECO has been applied to this database"
    }
    eco_stop "no register u_apb_target/pready\$_SDFF_PN0_"
}
set port [$block findBTerm pready]
set port_net [$port getNet]
# the port's output buffer and the net that feeds it
set buffer NULL
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
    }
}
if {$buffer == "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    eco_stop "pready is not driven by an output buffer"
}
set buffer_input [$buffer findITerm A]
set held_net [$buffer_input getNet]
# that net must carry the register's value: an inverter of the register's QN
set inverter NULL
foreach iterm [$held_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set inverter [$iterm getInst]
    }
}
if {$inverter == "NULL" || ![string match INV* [[$inverter getMaster] getName]] ||
    [[$inverter findITerm A] getNet] != [[$register findITerm QN] getNet]} {
    eco_stop "the output buffer of pready is not fed by an inverter of the register's QN"
}
if {[llength [$held_net getITerms]] != 2 || [llength [$held_net getBTerms]] != 0} {
    eco_stop "the register's inverted output reaches more than the output buffer"
}
set reset_net [$block findNet apb_rst_n]
if {$reset_net == "NULL"} {
    eco_stop "no net apb_rst_n"
}
set multiplexer NULL
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set multiplexer [$iterm getInst]
    }
}
if {$multiplexer == "NULL"} {
    eco_stop "apb_rst_n has no driver"
}
utl::info FLW 1202 [format "pready ECO: register %s, inverter %s, output buffer %s (%s), apb_rst_n from %s (%s) with %d loads" \
    [$register getName] [$inverter getName] [$buffer getName] [[$buffer getMaster] getName] [$multiplexer getName] \
    [[$multiplexer getMaster] getName] [expr {[llength [$reset_net getITerms]] - 1}]]

$register rename {u_apb_target/pready_held$_SDFF_PN0_}

# the gate between the inverter and the buffer
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $master {u_apb_target/pready_reset_gate}]
set gated_net [odb::dbNet_create $block {u_apb_target/pready_gated}]
$buffer_input disconnect
[$gate findITerm A] connect $held_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gated_net
$buffer_input connect $gated_net

# Place it in the free sites nearest the inverter, every other cell where it is. The stock legaliser with every
# other cell locked found no place for it within its search window, and without the locks it moved routed cells,
# so the sites are searched here: the fill is taken out, and each row near the inverter is scanned for a gap.
remove_fillers
set inverter_box [$inverter getBBox]
set width [$master getWidth]
set micron [$block getDbUnitsPerMicron]
set reach [expr {20 * $micron}]
set near {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $gate && [$box xMax] > [$inverter_box xMin] - $reach && [$box xMin] < [$inverter_box xMax] + $reach &&
        [$box yMax] > [$inverter_box yMin] - $reach && [$box yMin] < [$inverter_box yMax] + $reach} {
        lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set best {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dy [expr {abs([$row_box yMin] - [$inverter_box yMin])}]
    if {$dy > min(20 * ([$row_box yMax] - [$row_box yMin]), $reach - ([$row_box yMax] - [$row_box yMin]))} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set window_low [expr {max([$row_box xMin], [$inverter_box xMin] - $reach)}]
    set window_high [expr {min([$row_box xMax], [$inverter_box xMax] + $reach)}]
    set taken {}
    foreach box $near {
        lassign $box x_min y_min x_max y_max
        if {$y_max <= [$row_box yMin] || $y_min >= [$row_box yMax] || $x_max <= $window_low || $x_min >= $window_high} {
            continue
        }
        lappend taken [list $x_min $x_max]
    }
    lappend taken [list $window_high $window_high]
    set x [expr {[$row_box xMin] + (($window_low - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval low high
        if {$low - $x >= $width} {
            # the site in this gap nearest the inverter
            set target [expr {min(max([$inverter_box xMin], $x), $low - $width)}]
            set target [expr {[$row_box xMin] + (($target - [$row_box xMin]) / $site_width) * $site_width}]
            if {$target < $x} {
                incr target $site_width
            }
            if {$target + $width <= $low} {
                set cost [expr {abs($target - [$inverter_box xMin]) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $target [$row_box yMin] [$row getOrient]]
                }
            }
        }
        if {$high > $x} {
            set x [expr {[$row_box xMin] + (($high - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        }
    }
}
if {![llength $best]} {
    eco_stop "no free sites within 20 um and 20 rows of the inverter"
}
lassign $best cost x y orient
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED
check_placement -verbose
set gate_box [$gate getBBox]
set buffer_box [$buffer getBBox]
utl::info FLW 1203 [format "pready ECO: %s at (%.3f, %.3f) um, inverter at (%.3f, %.3f) um, output buffer at (%.3f, %.3f) um" \
    [$gate getName] [expr {[$gate_box xMin] / double($micron)}] [expr {[$gate_box yMin] / double($micron)}] \
    [expr {[$inverter_box xMin] / double($micron)}] [expr {[$inverter_box yMin] / double($micron)}] \
    [expr {[$buffer_box xMin] / double($micron)}] [expr {[$buffer_box yMin] / double($micron)}]]

# the route after this takes the nets without wires
set removed {}
foreach net [list $held_net $reset_net $gated_net] {
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend removed [$net getName]
}
utl::info FLW 1204 "pready ECO: wires removed from [join $removed {, }]"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
