proc clock_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst == "NULL"} {
        utl::error FLW 953 "clock structure: no instance $name"
    }
    return $inst
}

proc swap_to_slvt {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL name
    set master [[ord::get_db] findMaster $name]
    if {$master == "NULL"} {
        utl::error FLW 954 "clock structure: no cell $name"
    }
    $inst swapMaster $master
}

proc move_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# a buffer and its output net, which is a clock net
proc structure_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    move_cell $buffer $x $y
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach supply {VDD VSS} {
        set iterm [$buffer findITerm $supply]
        if {$iterm != "NULL" && [$block findNet $supply] != "NULL"} {
            $iterm connect [$block findNet $supply]
        }
    }
    return $buffer
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc clock_bterm_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc partition_pin_x {inst} {
    set box [[$inst findITerm clk] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc path_length {path} {
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# the point at a fraction of a rectilinear path's length
proc path_point {path fraction} {
    set left [expr {$fraction * [path_length $path]}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$left <= $length && $length > 0} {
            set ratio [expr {double($left) / $length}]
            return [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $ratio)}] \
                [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $ratio)}]]
        }
        set left [expr {$left - $length}]
    }
    return [lindex $path end]
}

# the root nets and every net behind a clock gate below them
proc gated_nets {roots} {
    set found $roots
    set nets $roots
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [net_loads $net] {
            set inst [$load getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output != "NULL" && [lsearch -exact $found $output] < 0} {
                    lappend found $output
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

# the structure's cells from clk to the column points, in order, for the reports
proc structure_pins {group} {
    set pins [list clk]
    foreach name [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_trunk_* [$inst getName]]} continue
        $inst getName
    }]] {
        lappend pins $name/Y
    }
    lappend pins u_clock_control/u_core_root_mux/u_mux/Y "u_clock_control/g_capture\\\[$group\\\].u_gate/Y" \
        "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux/Y" clkbuf_root_$group/Y
    set stage 1
    while {[[ord::get_db_block] findInst clkbuf_branch_${group}_$stage] != "NULL"} {
        lappend pins clkbuf_branch_${group}_$stage/Y
        incr stage
    }
    foreach partition [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
        lappend pins clkbuf_pin_$partition/Y u_partition_$partition/clk
    }
    if {[[ord::get_db_block] findInst clkbuf_spine_$group] != "NULL"} {
        lappend pins clkbuf_spine_$group/Y
    }
    return $pins
}

# the branch's last buffer ahead of the pin buffers, whose net crosses the spine at the column point
proc last_branch_stage {group} {
    set stage 1
    while {[[ord::get_db_block] findInst clkbuf_branch_${group}_[expr {$stage + 1}]] != "NULL"} {
        incr stage
    }
    return clkbuf_branch_${group}_$stage
}

# the loads of a structure net by instance, and the distance from its driver to each partition pin on it
proc structure_net_loads {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst == "NULL"} {
        return "$inst_name: none"
    }
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set text "[$load getName] ([[$load getMaster] getName])"
        if {[[$load getMaster] getName] eq "tfp_partition"} {
            set box [$iterm getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            append text [format " %.1f um away" [ord::dbu_to_microns $distance]]
        }
        lappend loads $text
    }
    return "$inst_name drives [llength $loads]: [join $loads {, }]"
}

# arrival of the rising clock at each level of the structure, late at the slow corner and early at the
# fast one, and at the quarters' registers
proc report_clock_structure {file} {
    worst_slack -max
    set out [open $file w]
    puts $out [format "%-48s %10s %10s" pin "slow late" "fast early"]
    for {set group 0} {$group < 4} {incr group} {
        foreach name [structure_pins $group] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                # the clock's source, the port
                puts $out [format "%-48s %10s %10s" $name 0.0 0.0]
                continue
            }
            set times {}
            foreach min_max {max min} {
                set path [expr {$pin eq "" ? "NULL" : [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]}]
                lappend times [expr {$path == "NULL" ? "-" : [format %.1f [expr {[$path arrival] * 1e12}]]}]
            }
            puts $out [format "%-48s %10s %10s" $name {*}$times]
        }
        puts $out [structure_net_loads [last_branch_stage $group]]
        foreach partition [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
            puts $out [structure_net_loads clkbuf_pin_$partition]
        }
        puts $out [structure_net_loads clkbuf_spine_$group]
        set registers [quarter_registers $group]
        if {[llength $registers]} {
            set line [format "group %d quarter registers (%d)" $group [llength $registers]]
            foreach min_max {max min} {
                lassign [clock_arrival_summary $registers $min_max] least mean most
                append line [format "  %s %.1f / %.1f / %.1f" [expr {$min_max eq "max" ? "slow" : "fast"}] $least $mean $most]
            }
            puts $out $line
        }
        puts $out ""
    }
    close $out
    puts [exec cat $file]
}

# clock pins of a group's own top registers, the APB domain's left out
proc quarter_registers {group} {
    set apb [apb_domain_flops]
    set pins {}
    dict for {name member} [stagger_groups] {
        if {$member == $group && [lsearch -exact $apb $name] < 0} {
            lappend pins [get_pins $name/CLK]
        }
    }
    return $pins
}
