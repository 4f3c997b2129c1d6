# The stage starts from the constraints as placement wrote them, so the mode's own file is read again.
source $::env(CLUSTER_SDC)

# The platform estimates clock wires at the resistance of the lower layers. The trees are routed on M4
# and above, so their wires are estimated on M5.
set_wire_rc -clock -layer M5

# Above the group roots the clock is not left to the tree builder. A trunk runs from clk up the middle
# channel to the clock control at the centre of the spine, each group multiplexer drives one root buffer,
# and four branches of equal length carry the groups to their column points. The tree builder builds
# only the quarter trees of the spine and the APB domain's tree.
source $::env(CLUSTER_FLOW)/clock_structure.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster $::env(CLUSTER_STRUCTURE_BUFFER)]

# functional clock path in SLVT
set functional_path [list u_clock_control/u_core_root_mux/u_mux]
for {set group 0} {$group < 4} {incr group} {
    lappend functional_path "u_clock_control/g_capture\\\[$group\\\].u_gate" \
        "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux"
}
foreach name $functional_path {
    swap_to_slvt [clock_inst $name]
}

# The delay lines of groups 1 and 3 must be long enough at FF, early, and short enough at SS, late.
# With 15 RVT stages they are 531 ps early at FF and 1,286 ps late at SS, a ratio of 2.42 that leaves
# no stage count for the groups' own spreads. SLVT stages scale less between the corners, so the 15
# stages become SLVT and the line is extended by further SLVT stages, all in the shift path alone.
set line_master [[ord::get_db] findMaster $::env(CLUSTER_DELAY_LINE_CELL)]
foreach line {1 3} {
    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_clock_control/u_delay_$line/g_stage\\\\\\\[(\\d+)\\\\\\\]" [$inst getName] -> index]} {
            lappend stages [list $index $inst]
        }
    }
    if {[llength $stages] == 0} {
        utl::error FLW 958 "clock structure: no stages in delay line $line"
    }
    foreach stage [lsort -integer -index 0 $stages] {
        set inst [lindex $stage 1]
        # global_connect leaves a dont_touch cell alone, so the new master's supply pins are tied here
        $inst setDoNotTouch 0
        $inst swapMaster $line_master
        foreach supply {VDD VSS} {
            [$inst findITerm $supply] connect [$block findNet $supply]
        }
        $inst setDoNotTouch 1
    }
    set last [lindex [lsort -integer -index 0 $stages] end 1]
    set line_out [[$last findITerm Y] getNet]
    set loads [net_loads $line_out]
    lassign [$last getLocation] x y
    set tail $line_out
    for {set stage 0} {$stage < $::env(CLUSTER_DELAY_LINE_EXTENSION)} {incr stage} {
        set inst [odb::dbInst_create $block $line_master u_clock_control/u_delay_$line/extension_$stage]
        move_cell $inst $x $y
        set net [odb::dbNet_create $block u_clock_control/u_delay_$line/extension_${stage}_out]
        [$inst findITerm A] connect $tail
        [$inst findITerm Y] connect $net
        foreach supply {VDD VSS} {
            [$inst findITerm $supply] connect [$block findNet $supply]
        }
        $inst setDoNotTouch 1
        set tail $net
    }
    foreach load $loads {
        $load disconnect
        $load connect $tail
    }
    utl::info FLW 959 "delay line $line: [llength $stages] stages in SLVT and $::env(CLUSTER_DELAY_LINE_EXTENSION) more"
}

# root cells together at the centre of the spine, groups 0 and 1 on its west side and 2 and 3 on its
# east side, each pair in two lanes
set row [ord::microns_to_dbu 0.27]
set step [ord::microns_to_dbu 1.5]
move_cell [clock_inst u_clock_control/u_core_root_mux/u_mux] $centre_x $centre_y
for {set group 0} {$group < 4} {incr group} {
    set side($group) [expr {$group < 2 ? -1 : 1}]
    set lane($group) [expr {$group == 0 || $group == 3 ? 1 : -1}]
    set lane_y($group) [expr {$centre_y + $lane($group) * 3 * $row}]
    set gate_y [expr {$centre_y + $lane($group) * 8 * $row}]
    move_cell [clock_inst "u_clock_control/g_capture\\\[$group\\\].u_latch"] [expr {$centre_x + $side($group) * 2 * $step}] $gate_y
    move_cell [clock_inst "u_clock_control/g_capture\\\[$group\\\].u_gate"] [expr {$centre_x + $side($group) * $step}] $gate_y
    move_cell [clock_inst "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux"] [expr {$centre_x + $side($group) * $step}] \
        $lane_y($group)
}

# trunk
set clk_net [[$block findBTerm clk] getNet]
set clk_pin_y [lindex [clock_bterm_location clk] 1]
set trunk_loads [net_loads $clk_net]
set stages $::env(CLUSTER_TRUNK_STAGES)
set head ""
for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set y [expr {$clk_pin_y + ($centre_y - $clk_pin_y) * $stage / ($stages + 1)}]
    set buffer [structure_buffer $buffer_master clkbuf_trunk_$stage $centre_x $y]
    if {$head eq ""} {
        foreach load $trunk_loads {
            $load disconnect
            $load connect [[$buffer findITerm Y] getNet]
        }
    } else {
        $head connect [[$buffer findITerm Y] getNet]
    }
    set head [$buffer findITerm A]
}
$head connect $clk_net

# The tester's clock runs about 166 um from its pin to the clock control, so it gets a trunk of its own:
# a buffer beside the pin, one halfway and one at the root cells, up the middle channel and along the
# spine's centre line.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads [net_loads $scan_net]
lassign [clock_bterm_location scan_clk] scan_x scan_y
set scan_path [list [list $scan_x $scan_y] [list $scan_x $centre_y] [list $centre_x $centre_y]]
set stages $::env(CLUSTER_SCAN_TRUNK_STAGES)
set tail $scan_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [path_point $scan_path [expr {double($stage - 1) / ($stages - 1)}]] x y
    set buffer [structure_buffer $buffer_master clkbuf_scan_trunk_$stage $x $y]
    [$buffer findITerm A] connect $tail
    set tail [[$buffer findITerm Y] getNet]
}
foreach load $scan_loads {
    $load disconnect
    $load connect $tail
}
utl::info FLW 960 [format "scan_clk trunk: %d stages over %.1f um to %d loads" $stages \
    [expr {[path_length $scan_path] / double($dbu)}] [llength $scan_loads]]

# branches and column points
for {set group 0} {$group < 4} {incr group} {
    set column_x($group) [partition_pin_x [$block findInst u_partition_[expr {2 * $group}]]]
}
set apb_mux [clock_inst u_clock_control/u_apb_root_mux/u_mux]
set branch_stages $::env(CLUSTER_BRANCH_STAGES)
for {set group 0} {$group < 4} {incr group} {
    set mux [clock_inst "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux"]
    set root_net [[$mux findITerm Y] getNet]
    set loads [net_loads $root_net]
    set partner [expr {$group < 2 ? 1 - $group : 5 - $group}]
    set half_x [expr {($column_x($group) + $column_x($partner)) / 2}]

    # root buffer beside the multiplexer, where the branch starts
    set start_x [expr {$centre_x + $side($group) * 2 * $step}]
    set root [structure_buffer $buffer_master clkbuf_root_$group $start_x $lane_y($group)]
    [$root findITerm A] connect $root_net
    set tail [[$root findITerm Y] getNet]
    set path [list [list $start_x $lane_y($group)] [list $half_x $lane_y($group)] [list $column_x($group) $lane_y($group)]]

    # branch buffers at equal fractions of the path but the last; the branch ends at the column point
    for {set stage 1} {$stage < $branch_stages} {incr stage} {
        lassign [path_point $path [expr {double($stage) / $branch_stages}]] x y
        set buffer [structure_buffer $buffer_master clkbuf_branch_${group}_$stage $x $y]
        [$buffer findITerm A] connect $tail
        set tail [[$buffer findITerm Y] getNet]
    }
    set branch_end $tail

    # The branch's last stage is a pin buffer beside each of the column's two partition clock pins, which
    # lie about 55 um north and south of the column point. The global router keeps a clock net to M5 and
    # above only where none of its loads is a register's clock pin, and a partition's clock pin counts as
    # one. With a single column buffer at the column point, the 110 um run across the spine was such a net:
    # release 1.1 found M5 for it, but C8 took M3 for half or all of each run, which put columns 2 and 3
    # up to 19 ps behind at SS and the flat skew at 91.2 ps. Now the run across the spine belongs to the
    # branch end's net, whose loads are buffers alone, and each pin buffer's net is about a micron long.
    # The stage count from the root to the pins stays as it was.
    foreach partition [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
        set pin_box [[[$block findInst u_partition_$partition] findITerm clk] getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set y [expr {$pin_y + ($pin_y < $centre_y ? 3 : -4) * $row}]
        set buffer [structure_buffer $buffer_master clkbuf_pin_$partition $column_x($group) $y]
        [$buffer findITerm A] connect $branch_end
        set pin_net($partition) [[$buffer findITerm Y] getNet]
    }

    # The spine's clocks in the column, the head of the quarter tree, the late clock gates that the clock
    # stage hangs on the column point and, for group 1, the APB domain's test clock, take the branch end
    # through a spine buffer at the column point. On C5 and C6 the partitions' pin nets carried these loads
    # too, and the partitions' pins spread over 17 to 21 ps at SS on the routed top.
    # Group 2 has no clock in the spine, and its spine buffer drives nothing: it loads the branch end as the
    # others do (without it, column 2's pins came 6.7 ps early at the tree stage).
    set spine [structure_buffer $buffer_master clkbuf_spine_$group $column_x($group) \
        [expr {$centre_y + $lane($group) * 6 * $row}]]
    [$spine findITerm A] connect $branch_end
    set spine_net [[$spine findITerm Y] getNet]
    set spine_loads 0
    set quarter ""
    foreach load $loads {
        set inst [$load getInst]
        $load disconnect
        if {[[$inst getMaster] getName] eq "tfp_partition"} {
            regexp {u_partition_(\d+)} [$inst getName] -> partition
            $load connect $pin_net($partition)
            continue
        }
        incr spine_loads
        if {$inst == $apb_mux} {
            set apb_test [structure_buffer $buffer_master clkbuf_apb_test $column_x($group) [expr {$centre_y - 10 * $row}]]
            [$apb_test findITerm A] connect $spine_net
            $load connect [[$apb_test findITerm Y] getNet]
        } else {
            if {$quarter eq ""} {
                set quarter [structure_buffer $buffer_master clkbuf_quarter_$group $column_x($group) \
                    [expr {$centre_y + $lane($group) * 10 * $row}]]
                [$quarter findITerm A] connect $spine_net
            }
            $load connect [[$quarter findITerm Y] getNet]
        }
    }
    set quarter_net($group) [expr {$quarter eq "" ? "" : [[$quarter findITerm Y] getNet]}]
    utl::info FLW 951 [format "group %d: root, %d branch stages over %.1f um (the last a buffer at each partition pin), column point at x = %.3f um, %d loads, %s" \
        $group $branch_stages [expr {[path_length $path] / double($dbu)}] [expr {$column_x($group) / double($dbu)}] [llength $loads] \
        [expr {$spine_loads ? "the spine buffer at the column point for all but the partitions" : "the spine buffer unloaded"}]]
}

# The shift gates' latch and AND share one clock net, so their clock-gating hold at the fast corner is
# met by a fixed delay between them. Hold repair does not run in shift.
set hold_master [[ord::get_db] findMaster $::env(CLUSTER_SHIFT_GATE_DELAY_CELL)]
for {set group 0} {$group < 4} {incr group} {
    set gate [clock_inst "u_clock_control/g_shift\\\[$group\\\].u_gate"]
    set enable [$gate findITerm B]
    lassign [$gate getLocation] x y
    for {set stage 0} {$stage < $::env(CLUSTER_SHIFT_GATE_DELAY_STAGES)} {incr stage} {
        set delay [odb::dbInst_create $block $hold_master shift_gate_delay_${group}_$stage]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block shift_gate_delay_${group}_${stage}_out]
        set input [$enable getNet]
        $enable disconnect
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $net
        $enable connect $net
    }
}

# the tree builder's nets: each quarter, the APB domain and every gated net behind them
set tree_roots {}
for {set group 0} {$group < 4} {incr group} {
    if {$quarter_net($group) ne ""} {
        lappend tree_roots $quarter_net($group)
    }
}
lappend tree_roots [[$apb_mux findITerm Y] getNet]
set tree_nets [gated_nets $tree_roots]
set tree_names [join [lmap net $tree_nets {$net getName}] " "]
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_names]
utl::info FLW 952 "tree builder nets: $tree_names"

# every other cell moved or added here on both rails
global_connect

# legalise the moved and new cells, then hold the structure in place
detailed_placement
foreach inst [$block getInsts] {
    if {[string match u_clock_control/* [$inst getName]] || [string match clkbuf_* [$inst getName]] ||
        [string match shift_gate_delay_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
check_placement -verbose
