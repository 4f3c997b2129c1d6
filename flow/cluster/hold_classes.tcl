# Hold cells of the top by path class, from the netlist alone. A hold cell is counted as the final-database
# check counts it: an instance named hold<N> or a cell HB1xp67 to HB4xp67, less the stagger delay line.
# Its class follows the chain of buffers and hold cells it stands in, forward to the loads and back to
# the driver:
#   si              a load is a scan input: SI of a top scan flop or scan_in of a partition
#   input_port      the driver is an input port of the top
#   from_partition  the driver is a partition's output
#   to_partition    a load is a partition's input (other than scan_in)
#   output_port     a load is an output port of the top
#   top             the rest: from a top cell to a top cell
# The first class that applies, in this order, is the cell's.

proc hold_cell_p { inst } {
    set name [$inst getName]
    if { [string match u_clock_control/u_delay_* $name] } {
        return 0
    }
    expr { [regexp {^hold[0-9]+$} $name] || [regexp {^HB[1-4]xp67_} [[$inst getMaster] getName]] }
}

# a one-input, one-output cell that passes the data on: a buffer or a hold cell (not an inverter)
proc hold_pass_cell_p { inst } {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc hold_cell_input_net { inst } {
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc hold_cell_output_net { inst } {
    foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the loads at the end of the buffer chain from a net: {kind pin} pairs, kind si, partition, port or cell
proc hold_chain_loads { net } {
    set loads {}
    set nets [list $net]
    set seen 0
    while { [llength $nets] && $seen < 10000 } {
        set nets [lassign $nets net]
        incr seen
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "OUTPUT" } {
                lappend loads port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if { ![$iterm isInputSignal] } {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if { [[$inst getMaster] isBlock] } {
                lappend loads [expr { [string match scan_in* $pin] ? "si" : "partition" }] "[$inst getName]/$pin"
            } elseif { [hold_pass_cell_p $inst] && [hold_cell_output_net $inst] != "NULL" } {
                lappend nets [hold_cell_output_net $inst]
            } elseif { $pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]] } {
                lappend loads si "[$inst getName]/$pin"
            } else {
                lappend loads cell "[$inst getName]/$pin"
            }
        }
    }
    return $loads
}

# the driver at the start of the buffer chain into a net: {kind name}, kind port, partition or cell
proc hold_chain_driver { net } {
    for { set step 0 } { $step < 10000 } { incr step } {
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "INPUT" } {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver $iterm
                break
            }
        }
        if { $driver == "NULL" } {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if { [[$inst getMaster] isBlock] } {
            return [list partition "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        if { ![hold_pass_cell_p $inst] || [hold_cell_input_net $inst] == "NULL" } {
            return [list cell "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        set net [hold_cell_input_net $inst]
    }
    return [list none [$net getName]]
}

proc hold_cell_class { inst } {
    set loads [hold_chain_loads [hold_cell_output_net $inst]]
    set driver [hold_chain_driver [hold_cell_input_net $inst]]
    set kinds [dict keys $loads]
    if { "si" in $kinds } {
        return si
    }
    switch [lindex $driver 0] {
        port { return input_port }
        partition { return from_partition }
    }
    if { "partition" in $kinds } {
        return to_partition
    }
    if { "port" in $kinds } {
        return output_port
    }
    return top
}

set ::hold_classes {si input_port from_partition to_partition output_port top}

# names of the hold cells in a block
proc hold_cell_names { block } {
    set names {}
    foreach inst [$block getInsts] {
        if { [hold_cell_p $inst] } {
            lappend names [$inst getName]
        }
    }
    return $names
}

# one line: the count by class of the named cells, and their area
proc hold_class_line { block names } {
    global hold_classes
    set counts [dict create]
    foreach class $hold_classes {
        dict set counts $class 0
    }
    set area 0.0
    foreach name $names {
        set inst [$block findInst $name]
        if { $inst == "NULL" } {
            continue
        }
        dict incr counts [hold_cell_class $inst]
        set master [$inst getMaster]
        set area [expr { $area + [$master getWidth] * [$master getHeight] / 1.0e6 }]
    }
    set parts [list [format "%d cells, %.1f um2:" [llength $names] $area]]
    foreach class $hold_classes {
        lappend parts "$class [dict get $counts $class]"
    }
    join $parts " "
}

# Scan paths between two top scan flops: how many join flops on different clock nets (leaves). The chain
# runs from one flop's QN through buffers and hold cells to the next flop's SI.
proc si_leaf_line { block } {
    set paths 0
    set split 0
    foreach inst [$block getInsts] {
        if { ![string match SDFH* [[$inst getMaster] getName]] } {
            continue
        }
        set si [$inst findITerm SI]
        if { $si == "NULL" || [$si getNet] == "NULL" } {
            continue
        }
        set driver [hold_chain_driver [$si getNet]]
        if { [lindex $driver 0] ne "cell" } {
            continue
        }
        set from [[ord::get_db_block] findInst [file dirname [lindex $driver 1]]]
        if { $from == "NULL" || ![string match SDFH* [[$from getMaster] getName]] } {
            continue
        }
        incr paths
        if { [[$from findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet] } {
            incr split
        }
    }
    format "%d scan paths between top flops, %d of them between flops on different clock leaves" $paths $split
}
