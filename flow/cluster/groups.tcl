# Flops reached from a clock root through buffers, clock gates and clock muxes, by name
proc clock_root_flops {root} {
    set flops {}
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(SDFH|DFFHQN)} $master]} {
                lappend flops [$inst getName]
            } elseif {[regexp {^(ICG|BUF|INV|HB|AO22)} $master] && $pin ni {ENA SE A2 B2}} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# Stagger group of every scan flop: the group whose root reaches its clock pin. The APB root mux hangs
# on group 1, so the APB domain shifts with that group.
proc stagger_groups {} {
    set block [ord::get_db_block]
    set group_of {}
    for {set group 0} {$group < 4} {incr group} {
        set root [$block findInst "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux"]
        if {$root == "NULL"} {
            utl::error FLW 920 "no root for stagger group $group"
        }
        foreach name [clock_root_flops $root] {
            dict set group_of $name $group
        }
    }
    return $group_of
}

# flops of the APB domain, behind the APB root mux
proc apb_domain_flops {} {
    set root [[ord::get_db_block] findInst u_clock_control/u_apb_root_mux/u_mux]
    if {$root == "NULL"} {
        utl::error FLW 925 "no APB root mux"
    }
    return [clock_root_flops $root]
}

# Lengths of the partition's chains. The partition cuts its scan flops, taken by location, into equal
# parts, one for each bit of its scan input, so its chains differ by one flop at most.
proc partition_chain_lengths {} {
    set stream [open $::env(CLUSTER_PARTITION_NETLIST)]
    set flops [regexp -all -line {^\s*(SDFH|DFFHQN)x\d_ASAP7_75t_[A-Z]+\s} [read $stream]]
    close $stream
    set chains 0
    foreach mterm [[[ord::get_db] findMaster tfp_partition] getMTerms] {
        if {[string match {scan_in*} [$mterm getName]]} {
            incr chains
        }
    }
    if {$flops == 0 || $chains == 0} {
        utl::error FLW 926 "partition netlist $::env(CLUSTER_PARTITION_NETLIST): $flops scan flops, $chains chains"
    }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {($chain + 1) * $flops / $chains - $chain * $flops / $chains}]
    }
    return $lengths
}

# The top's own chains per group: each group's scan flops over the partition's mean chain length,
# rounded, so that chains of both levels come out at one length. The counts must use up exactly the
# top's free scan ports. Chains are numbered group by group.
proc top_chain_groups {group_of chains} {
    set lengths [partition_chain_lengths]
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set counts {0 0 0 0}
    dict for {name group} $group_of {
        if {[string match SDFH* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
            lset counts $group [expr {[lindex $counts $group] + 1}]
        }
    }
    set order {}
    for {set group 0} {$group < 4} {incr group} {
        set share [expr {round([lindex $counts $group] / $mean)}]
        if {$share == 0 && [lindex $counts $group] > 0} {
            set share 1
        }
        lappend order {*}[lrepeat $share $group]
        utl::info FLW 927 [format "group %d: %d top scan flops, %d chains (partition chains %.1f flops)" \
            $group [lindex $counts $group] $share $mean]
    }
    if {[llength $order] != $chains} {
        utl::error FLW 928 "the groups need [llength $order] top chains and the top has $chains free scan ports"
    }
    return $order
}

# Chain length from a scan input: each stage is the next SI pin reached through buffers and inverters
# alone, as repair may have put some on the scan nets.
proc traced_chain_length {in_term} {
    set length 0
    set net [$in_term getNet]
    while {$net != "NULL"} {
        set nets [list $net]
        set next "NULL"
        while {[llength $nets] && $next == "NULL"} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [[$inst findITerm QN] getNet]
                    break
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next != "NULL"} {
            incr length
        }
        set net $next
    }
    return $length
}

# Every chain of both levels holds at most 600 flops, and the longest is at most 5% longer than the
# shortest. The top's chains are traced from their scan inputs.
proc check_chain_lengths {top_inputs} {
    set lengths [partition_chain_lengths]
    set top_lengths [lmap term $top_inputs {traced_chain_length $term}]
    lappend lengths {*}$top_lengths
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    utl::info FLW 929 [format "chains: %d top, %s flops; partition %s flops; spread %.1f%%" [llength $top_inputs] \
        [join $top_lengths /] [join [lsort -unique -integer [partition_chain_lengths]] /] \
        [expr {100.0 * ($longest - $shortest) / $shortest}]]
    if {$longest > 600 || $longest > 1.05 * $shortest} {
        utl::error FLW 930 "chain lengths from $shortest to $longest flops, against at most 600 and 5% apart"
    }
}
