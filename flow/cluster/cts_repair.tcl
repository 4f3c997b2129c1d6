source flow/common/summary.tcl
source flow/common/layout_report.tcl
source $::env(CLUSTER_FLOW)/groups.tcl

# The stage starts from the constraints as placement wrote them, so the mode's own file is read again.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLUSTER_CLOCK_DELAY_CELL)]
lassign $::env(CLUSTER_PARTITION_LATENCY_PS) latency_slow latency_fast

proc clock_buffer {master name x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# a buffer in front of the loads, which share one net
proc buffer_loads {loads master name x y} {
    set buffer [clock_buffer $master $name $x $y]
    set net [[lindex $loads 0] getNet]
    foreach load $loads {
        $load disconnect
        $load connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $net
    return $buffer
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc mean_arrival {pins min_max} {
    estimate_parasitics -placement
    lindex [clock_arrival_summary $pins $min_max] 1
}

# The tree builder balances the four groups above their muxes with delay buffers in the clock control.
# Those would delay the partitions too, so they come out, and each group is balanced below its root.
set removed 0
foreach inst [$block getInsts] {
    if {[string match u_clock_control/delaybuf_* [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach load [net_loads $output] {
            $load disconnect
            $load connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
utl::info FLW 948 "$removed delay buffers of the tree builder removed above the group roots"

# group roots, their registers and their partitions
set group_of [stagger_groups]
for {set group 0} {$group < 4} {incr group} {
    set root_mux($group) [$block findInst "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux"]
    set root_net($group) [[$root_mux($group) findITerm Y] getNet]
    set registers($group) {}
    set partition_pins($group) [list [get_pins u_partition_[expr {2 * $group}]/clk] \
        [get_pins u_partition_[expr {2 * $group + 1}]/clk]]
}
dict for {name group} $group_of {
    lappend registers($group) [get_pins $name/CLK]
}

# delay cells in front of a set of loads until their mean arrival is nearest the target; one cell gives
# the delay of a stage, the rest go in at once, and the count is then corrected one at a time
proc remove_delay_cell {loads} {
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc delay_to_target {loads pins offset target master name x y} {
    set arrival [expr {[mean_arrival $pins max] + $offset}]
    if {$arrival >= $target} {
        return [list 0 $arrival]
    }
    set count 1
    buffer_loads $loads $master ${name}_0 $x $y
    set stage [expr {[mean_arrival $pins max] + $offset - $arrival}]
    utl::info FLW 943 [format "%s: %.1f ps short of %.1f ps, %.1f ps a delay cell" $name [expr {$target - $arrival}] \
        $target $stage]
    set stage [expr {max(5.0, $stage)}]
    set wanted [expr {max(1, round(($target - $arrival) / $stage))}]
    while {$count < $wanted} {
        buffer_loads $loads $master ${name}_$count $x $y
        incr count
    }
    set arrival [expr {[mean_arrival $pins max] + $offset}]
    while {$arrival < $target - $stage / 2.0 && $count < 60} {
        buffer_loads $loads $master ${name}_$count $x $y
        incr count
        set arrival [expr {[mean_arrival $pins max] + $offset}]
    }
    while {$arrival > $target + $stage / 2.0 && $count > 0} {
        remove_delay_cell $loads
        incr count -1
        set arrival [expr {[mean_arrival $pins max] + $offset}]
    }
    return [list $count $arrival]
}

# The groups' register trees are balanced to the latest of them at the slow corner, by delay cells at
# the head of each tree.
set target 0.0
for {set group 0} {$group < 4} {incr group} {
    set tree_loads($group) [net_loads $root_net($group)]
    if {[llength $registers($group)]} {
        set target [expr {max($target, [mean_arrival $registers($group) max])}]
    }
}
for {set group 0} {$group < 4} {incr group} {
    if {[llength $registers($group)]} {
        lassign [$root_mux($group) getLocation] x y
        lassign [delay_to_target $tree_loads($group) $registers($group) 0.0 $target $delay_master \
            clkdly_tree_$group $x $y] cells arrival
        utl::info FLW 944 [format "group %d registers: %d delay cells, mean %.1f ps at the slow corner" $group $cells $arrival]
    }
}

# Each column's two partitions take a column buffer at mid-spine between their clock pins. It taps the
# group's tree where the partitions can lead the registers by their own insertion delay: among the tree
# nets that arrive early enough, less the column's own share, the one nearest the column. Repeaters
# carry a long tap wire, and delay cells in front of the column make up the rest. If the pins still
# come late, the tap moves up the tree by the excess. Group 2 has no registers, so its partitions tap
# its root.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set repeater_span [ord::microns_to_dbu 80]
set die [$block getDieArea]
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]

proc tree_tap {root wanted x y} {
    worst_slack -max
    set inside {}
    set earlier {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_column_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output == "NULL"} {
                continue
            }
            lappend nets $output
            set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise max]
            if {$path == "NULL"} {
                continue
            }
            set arrival [expr {[$path arrival] * 1e12}]
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$arrival <= $wanted && $arrival >= $wanted - 120.0} {
                lappend inside [list $distance $output]
            } elseif {$arrival < $wanted} {
                lappend earlier [list $distance $output]
            }
        }
    }
    foreach candidates [list $inside $earlier] {
        if {[llength $candidates]} {
            return [lindex [lsort -integer -index 0 $candidates] 0 1]
        }
    }
    return $root
}

# the column buffer's input on the tap, through repeaters where the tap's nearest pin is far
proc connect_tap {column tap master span} {
    [$column findITerm A] disconnect
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "[$column getName]_repeater_*" [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    lassign [$column getLocation] x y
    set best ""
    foreach iterm [$tap getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best == "" || $distance < [lindex $best 0]} {
            set best [list $distance $pin_x $pin_y]
        }
    }
    lassign $best length from_x from_y
    set stages [expr {max(0, int(ceil(double($length) / $span)) - 1)}]
    set head [$column findITerm A]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set repeater [clock_buffer $master "[$column getName]_repeater_$stage" \
            [expr {$from_x + ($x - $from_x) * $stage / ($stages + 1)}] [expr {$from_y + ($y - $from_y) * $stage / ($stages + 1)}]]
        $head connect [[$repeater findITerm Y] getNet]
        set head [$repeater findITerm A]
    }
    $head connect $tap
    return $stages
}

for {set group 0} {$group < 4} {incr group} {
    set upper [[$block findInst u_partition_[expr {2 * $group}]] findITerm clk]
    set lower [[$block findInst u_partition_[expr {2 * $group + 1}]] findITerm clk]
    set column_x [expr {([[$upper getBBox] xMin] + [[$upper getBBox] xMax]) / 2}]
    set column [clock_buffer $buffer_master clkbuf_column_$group $column_x $spine_middle]
    $upper connect [[$column findITerm Y] getNet]
    $lower connect [[$column findITerm Y] getNet]
    set pins_wanted [expr {$target - $latency_slow}]
    set wanted [expr {$pins_wanted - 35.0}]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        set tap [expr {[llength $registers($group)] ? [tree_tap $root_net($group) $wanted $column_x $spine_middle] : $root_net($group)}]
        set repeaters [connect_tap $column $tap $buffer_master $repeater_span]
        set pins [mean_arrival $partition_pins($group) max]
        if {$pins <= $pins_wanted + 15.0 || $tap == $root_net($group)} {
            break
        }
        set wanted [expr {$wanted - ($pins - $pins_wanted)}]
    }
    lassign [delay_to_target [list [$column findITerm A]] $partition_pins($group) $latency_slow $target $delay_master \
        clkdly_column_$group $column_x $spine_middle] cells arrival
    utl::info FLW 945 [format "group %d partitions: column buffer on %s with %d repeaters, %d delay cells, pins at %.1f ps at the slow corner" \
        $group [$tap getName] $repeaters $cells [expr {$arrival - $latency_slow}]]
}

# The APB root's test input goes back on group 1's root. In the test modes the APB registers then see
# the root, the mux's test arc and the APB tree, which the functional clock from pclk measures through
# the mux's other arc. Delay cells bring them to group 1's mean register arrival.
set apb_mux [$block findInst u_clock_control/u_apb_root_mux/u_mux]
set apb_input [$apb_mux findITerm A1]
$apb_input connect [[[$block findInst "u_clock_control/g_group\\\[1\\\].u_group_mux/u_mux"] findITerm Y] getNet]
set apb_registers [lmap name [apb_domain_flops] {get_pins $name/CLK}]
set mux_pins u_clock_control/u_apb_root_mux/u_mux
set apb_offset [expr {[mean_arrival $apb_registers max] - [mean_arrival [get_pins $mux_pins/B1] max]}]
set group1_core [lmap pin $registers(1) {
    if {[lsearch -exact $apb_registers $pin] >= 0} continue
    set pin
}]
set target [mean_arrival $group1_core max]
lassign [$apb_mux getLocation] apb_x apb_y
lassign [delay_to_target [list $apb_input] [get_pins $mux_pins/A1] $apb_offset $target $delay_master \
    clkdly_apb $apb_x $apb_y] cells arrival
utl::info FLW 946 [format "APB domain in the test modes: %d delay cells, registers at about %.1f ps against %.1f ps" \
    $cells $arrival $target]

# arrivals by group, with the partitions' own insertion delay added to their pins
for {set group 0} {$group < 4} {incr group} {
    foreach {side corner latency} [list max slow $latency_slow min fast $latency_fast] {
        set summary [clock_arrival_summary $partition_pins($group) $side]
        set line [format "group %d %s: partition pins %.1f ps (registers inside about %.1f)" $group $corner \
            [lindex $summary 1] [expr {[lindex $summary 1] + $latency}]]
        if {[llength $registers($group)]} {
            lassign [clock_arrival_summary $registers($group) $side] least mean most
            append line [format ", registers %.1f to %.1f, mean %.1f ps" $least $most $mean]
        }
        utl::info FLW 949 $line
    }
}

# The functional case analysis holds the scan enable constant, so repair_design has left its net, which
# reaches every scan flop, without buffers. It is repaired with the case analysis lifted.
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_design_helper

# port budgets against the built tree, and the case analysis again
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)

# setup at both corners, then hold in the functional mode with the hold cells free
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures after the tree
set reports $::env(REPORTS_DIR)
report_clock_arrivals $reports/4_clock.rpt
report_hold_buffers $reports/4_hold.rpt
report_cells $reports/4_cells.rpt
report_slack $reports/4_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/4_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/4_hold_paths.rpt

foreach inst [$block getInsts] {
    if {[string match u_clock_control/* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
