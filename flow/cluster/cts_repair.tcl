source flow/common/summary.tcl
source flow/common/layout_report.tcl
source $::env(CLUSTER_FLOW)/groups.tcl
source $::env(CLUSTER_FLOW)/hold_classes.tcl

# The stage starts from the constraints as placement wrote them, so the mode's own file is read again.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLUSTER_CLOCK_DELAY_CELL)]
set buffer_master [[ord::get_db] findMaster $::env(CLUSTER_STRUCTURE_BUFFER)]

source $::env(CLUSTER_FLOW)/clock_structure.tcl

# a buffer in front of the loads, which share one net
proc buffer_loads {loads master name x y} {
    set buffer [structure_buffer $master $name $x $y]
    set net [[lindex $loads 0] getNet]
    foreach load $loads {
        $load disconnect
        $load connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    return $buffer
}

proc mean_arrival {pins min_max} {
    lindex [clock_arrival_summary $pins $min_max] 1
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
    estimate_parasitics -placement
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

# The tree builder was given only the quarter trees, so it has no delay buffers above them.
set structure_delays 0
foreach inst [$block getInsts] {
    if {[string match delaybuf* [$inst getName]]} {
        set driver [[[$inst findITerm A] getNet] getName]
        if {[string match clkbuf_* $driver] && ![string match clkbuf_quarter_* $driver]} {
            incr structure_delays
        }
    }
}
if {$structure_delays} {
    utl::error FLW 955 "$structure_delays delay buffers of the tree builder on the clock structure above the quarters"
}

# The tree builder balances neither the gated nets against the ungated registers nor one gated net
# against another. Each set of registers behind one head, the quarter's own register tree or a clock
# gate, is brought near the target: the mean partition pin arrival plus the partition's mean register
# insertion at the slow corner (CLUSTER_PARTITION_REGISTER_PS), so that the top's registers are clocked
# with the partitions' registers. An early set gets delay cells in front of its head, and a late gate
# takes its clock from the spine buffer at the column point through a buffer of its own. All of it lies below the column
# points, so the branches stay matched.
set partition_pins [get_pins u_partition_*/clk]
set pins_slow [mean_arrival $partition_pins max]
set target [expr {$pins_slow + $::env(CLUSTER_PARTITION_REGISTER_PS)}]
lassign $::env(CLUSTER_QUARTER_WINDOW_PS) early late
utl::info FLW 956 [format "partition pins at %.1f ps at the slow corner, quarter registers aimed at %.1f ps, %.1f to %.1f ps" \
    $pins_slow $target [expr {$target + $early}] [expr {$target + $late}]]

# clock pins of the flops behind a net, through buffers and, unless told to stop, clock gates
proc flops_behind {net through_gates} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [net_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFFHQN)} $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^(BUF|HB|INV)} $master] || ($through_gates && [string match ICG* $master])} {
                set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
                if {$output != "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $pins
}

# the clock gates below a net, through buffers
proc gates_behind {net} {
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [net_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] != "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $gates
}

set retaps 0
for {set group 0} {$group < 4} {incr group} {
    set quarter [$block findInst clkbuf_quarter_$group]
    if {$quarter == "NULL"} {
        continue
    }
    set quarter_net [[$quarter findITerm Y] getNet]
    # the spine buffer's net, which takes the same branch end as the pin buffers
    set column_net [[[$block findInst clkbuf_spine_$group] findITerm Y] getNet]

    # heads: the quarter's own register tree, then each gate
    set heads {}
    set regs_net [$block findNet "[$quarter_net getName]_regs"]
    if {$regs_net != "NULL"} {
        lappend heads [[[$regs_net getFirstOutput] getInst] findITerm A] [flops_behind $regs_net 0]
    }
    set direct [flops_behind $quarter_net 0]
    if {$regs_net == "NULL" && [llength $direct]} {
        lappend heads [$quarter findITerm A] $direct
    }
    foreach gate [gates_behind $quarter_net] {
        lappend heads [$gate findITerm CLK] [flops_behind [[$gate findITerm GCLK] getNet] 1]
    }

    set delayed 0
    set index 0
    foreach {head pins} $heads {
        if {![llength $pins]} {
            continue
        }
        set inst [$head getInst]
        lassign [$inst getLocation] x y
        set mean [mean_arrival $pins max]
        if {$mean > $target + $late && [string match ICG* [[$inst getMaster] getName]]} {
            set tap [structure_buffer $buffer_master clkbuf_gate_${group}_$index $x $y]
            [$tap findITerm A] connect $column_net
            $head disconnect
            $head connect [[$tap findITerm Y] getNet]
            estimate_parasitics -placement
            set head [$tap findITerm A]
            incr retaps
            utl::info FLW 957 [format "group %d: %s from %.1f ps onto the spine buffer at the column point, now %.1f ps" $group \
                [$inst getName] $mean [mean_arrival $pins max]]
            set mean [mean_arrival $pins max]
        }
        if {$mean < $target + $early} {
            lassign [delay_to_target [list $head] $pins 0.0 $target $delay_master clkdly_quarter_${group}_$index $x $y] \
                cells arrival
            incr delayed $cells
        }
        incr index
    }
    set registers($group) [quarter_registers $group]
    lassign [clock_arrival_summary $registers($group) max] least mean most
    utl::info FLW 944 [format "group %d quarter: %d heads, %d delay cells, registers %.1f / %.1f / %.1f ps at the slow corner" \
        $group [expr {[llength $heads] / 2}] $delayed $least $mean $most]
}
set registers(1) [quarter_registers 1]

# In the test modes the APB domain takes group 1's clock from column point 1 through the APB root
# multiplexer's test input. Delay cells bring its registers to the mean of group 1's registers; the
# functional clock from pclk measures its tree through the multiplexer's other input.
set apb_mux [$block findInst u_clock_control/u_apb_root_mux/u_mux]
set apb_input [$apb_mux findITerm A1]
set apb_registers [lmap name [apb_domain_flops] {get_pins $name/CLK}]
set mux_pins u_clock_control/u_apb_root_mux/u_mux
set apb_offset [expr {[mean_arrival $apb_registers max] - [mean_arrival [get_pins $mux_pins/B1] max]}]
set target [mean_arrival $registers(1) max]
lassign [$apb_mux getLocation] apb_x apb_y
lassign [delay_to_target [list $apb_input] [get_pins $mux_pins/A1] $apb_offset $target $delay_master \
    clkdly_apb $apb_x $apb_y] cells arrival
utl::info FLW 946 [format "APB domain in the test modes: %d delay cells, registers at about %.1f ps against %.1f ps" \
    $cells $arrival $target]
report_clock_structure $::env(REPORTS_DIR)/4_clock_structure_before_repair.rpt

# The tree-stage database with its arrivals final, before the chains change. The chains are then stitched
# again by clock leaf within each stagger group, before the design repair, from the fast-corner arrivals
# of this database: bands of 14 um, and a swap of neighbouring leaves for the later one first where it
# lengthens the path by at most 5 um. Group 1 takes its APB domain first.
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
source $::env(CLUSTER_ROOT)/flow/common/scan.tcl
source $::env(CLUSTER_ROOT)/flow/common/restitch.tcl
set group_of [stagger_groups]
set apb_flops [apb_domain_flops]
set scan_flops {}
set sets {}
for {set group 0} {$group < 4} {incr group} {
    set names {}
    dict for {name flop_group} $group_of {
        if {$flop_group == $group && [restitch_flop_p [$block findInst $name]]} {
            lappend names $name
        }
    }
    lappend scan_flops {*}$names
    lappend sets [list "group $group" $names [expr {$group == 1 ? $apb_flops : {}}]]
}
restitch $sets $scan_flops 14.0 5.0 $::env(REPORTS_DIR)/4_restitch.rpt

# exactly one chain passes from the APB domain into the core, and none ends on a synchronizer's first stage
set mixed 0
foreach chain [restitch_trace_all scan_in* scan_out* $scan_flops] {
    set names [lmap inst [dict get $chain flops] {$inst getName}]
    set apb [llength [lmap name $names {expr {$name in $apb_flops ? 1 : [continue]}}]]
    if {$apb > 0 && $apb < [llength $names]} {
        incr mixed
    }
    if {[string match *stage1* [lindex $names end]]} {
        utl::error FLW 1111 "chain [[dict get $chain in] getName] ends on [lindex $names end], a synchronizer's first stage"
    }
}
if {$mixed != 1} {
    utl::error FLW 1111 "$mixed chains pass between the APB domain and the core, against exactly one"
}
utl::info FLW 1112 "restitch: one chain passes from the APB domain into the core"

# The functional case analysis holds the scan enable constant, so repair_design has left its net, which
# reaches every scan flop, without buffers. It is repaired with the case analysis lifted.
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_design_helper

# port budgets against the built tree, and the case analysis again
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)

# Setup at both corners, then hold in the functional mode with the hold cells free, to the SDC's own
# hold uncertainty only (HOLD_SLACK_MARGIN is 0): the global route repairs every mode again, each to its
# own margin, with the global routes' parasitics, and a margin here would be spent twice.
estimate_parasitics -placement
repair_timing_helper -setup
set hold_names_before [hold_cell_names $block]
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
set known [dict create]
foreach name $hold_names_before {
    dict set known $name 1
}
set hold_names_new {}
foreach name [hold_cell_names $block] {
    if {![dict exists $known $name]} {
        lappend hold_names_new $name
    }
}
utl::info FLW 990 "tree stage: hold cells added: [hold_class_line $block $hold_names_new]"
utl::info FLW 991 "tree stage: [si_leaf_line $block]"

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
report_clock_structure $reports/4_clock_structure.rpt
