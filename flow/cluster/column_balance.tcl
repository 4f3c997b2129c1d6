# The columns' clock, matched on the routed top before its repair stage, by flavour swaps that change no
# wire. The tree stage matches the partitions' clock pins on estimated wires, but the router decides the
# branches' own routes and neighbours: on C9 the branches of the east side ran on the same layers as the west
# side's, yet column 2's pins came 9 ps and column 3's 18 ps after columns 0 and 1 at SS, since group 3's two
# branch nets took detours of 18 and 14 um off their lane, and the east spine's denser wiring loads both east
# branches more. Each earlier group's cells are slowed from SLVT to LVT or RVT a step at a time, each step the
# one that brings the mean of the group's two partition pins nearest the latest group's mean at SS, until no
# step comes nearer: first its two pin buffers together, then its shared path (the root and branch buffers).
# Only the master changes: the cells keep their place, pins and wires, so the routes' extracted parasitics
# stay valid for the repair stage that follows.
source $::env(SCRIPTS_DIR)/load.tcl
# COLUMN_BALANCE_ODB names another database for a trial (make cluster-balance-damage); it is never written.
set odb_in [expr {[info exists ::env(COLUMN_BALANCE_ODB)] ? $::env(COLUMN_BALANCE_ODB) : "5_route.odb"}]
load_design $odb_in 5_route.sdc
source flow/common/layout_report.tcl
source $::env(CLUSTER_FLOW)/clock_structure.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set block [ord::get_db_block]
set tolerance $::env(CLUSTER_COLUMN_BALANCE_PS)

proc group_pins {group} {
    get_pins [list u_partition_[expr {2 * $group}]/clk u_partition_[expr {2 * $group + 1}]/clk]
}
proc group_arrival {group min_max} {
    set summary [clock_arrival_summary [group_pins $group] $min_max]
    if {[llength $summary] != 4 || [lindex $summary 3] != 2} {
        utl::error FLW 1151 "column balance: no arrival at both partition clock pins of group $group"
    }
    lindex $summary 1
}
# the next slower flavour of a structure buffer: SLVT to LVT, LVT to RVT
proc slower_master {inst} {
    set name [[$inst getMaster] getName]
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "_ASAP7_75t${from}\$" $name "_ASAP7_75t$to" slower]} {
            set master [[ord::get_db] findMaster $slower]
            return [expr {$master == "NULL" ? "" : $master}]
        }
    }
    return ""
}

set out [open $::env(REPORTS_DIR)/5_column_balance.rpt w]
set before {}
for {set group 0} {$group < 4} {incr group} {
    dict set before $group [list [group_arrival $group max] [group_arrival $group min]]
}
set ::target [tcl::mathfunc::max {*}[lmap {group times} $before {lindex $times 0}]]
puts $out [format "target: the latest group's partition pins, %.1f ps at SS (late); tolerance %.1f ps" $::target $tolerance]

# a step: the cells to the next slower flavour together, kept if it brings the group nearer the target
proc try_step {group cells} {

    set masters {}
    foreach inst $cells {
        set master [slower_master $inst]
        if {$master eq ""} {
            return ""
        }
        lappend masters $master
    }
    set old [lmap inst $cells {$inst getMaster}]
    foreach inst $cells master $masters {
        $inst swapMaster $master
    }
    set next [group_arrival $group max]
    foreach inst $cells master $old {
        $inst swapMaster $master
    }
    list $cells $masters $next
}

set swaps 0
for {set group 0} {$group < 4} {incr group} {
    set pins [list [clock_inst clkbuf_pin_[expr {2 * $group}]] [clock_inst clkbuf_pin_[expr {2 * $group + 1}]]]
    set shared [list [clock_inst clkbuf_root_$group]]
    set stage 1
    while {[$block findInst clkbuf_branch_${group}_$stage] != "NULL"} {
        lappend shared [$block findInst clkbuf_branch_${group}_$stage]
        incr stage
    }
    set arrival [group_arrival $group max]
    # The pin buffers first, both together: they delay the partitions alone, where the shared cells delay the
    # group's quarter too, and with it the top's registers behind the input ports, whose budgets are set at
    # the mean register arrival. On C10, which slowed the shared cells only, the repair stage ended with
    # func hold at -4.3 ps on an input into group 0 and setup at -17.8 ps where a capture-mode hold cell on
    # desc_valid met a clock gate's enable.
    foreach candidates [list [list $pins] [lmap inst $shared {list $inst}]] {
        while {$::target - $arrival > $tolerance} {
            set best ""
            foreach cells $candidates {
                set step [try_step $group $cells]
                if {$step ne "" && ($best eq "" || abs($::target - [lindex $step 2]) < abs($::target - [lindex $best 2]))} {
                    set best $step
                }
            }
            if {$best eq "" || abs($::target - [lindex $best 2]) >= abs($::target - $arrival)} {
                break
            }
            lassign $best cells masters next
            foreach inst $cells master $masters {
                $inst swapMaster $master
            }
            puts $out [format "group %d: %s to %s, pins %.1f to %.1f ps at SS" $group [join [lmap inst $cells {$inst getName}] " and "] \
                [[lindex $masters 0] getName] $arrival $next]
            set arrival $next
            incr swaps [llength $cells]
        }
    }
}

puts $out ""
puts $out [format "%-6s %22s %22s" group "SS late before, after" "FF early before, after"]
set after_slow {}
set after_fast {}
for {set group 0} {$group < 4} {incr group} {
    lassign [dict get $before $group] slow fast
    set slow_after [group_arrival $group max]
    set fast_after [group_arrival $group min]
    lappend after_slow $slow_after
    lappend after_fast $fast_after
    puts $out [format "%-6d %10.1f %10.1f  %10.1f %10.1f" $group $slow $slow_after $fast $fast_after]
}
set spread_slow [expr {[tcl::mathfunc::max {*}$after_slow] - [tcl::mathfunc::min {*}$after_slow]}]
set spread_fast [expr {[tcl::mathfunc::max {*}$after_fast] - [tcl::mathfunc::min {*}$after_fast]}]
puts $out [format "group means of the partition pins: %d swaps, spread %.1f ps at SS and %.1f ps at FF" $swaps $spread_slow $spread_fast]
close $out
puts [exec cat $::env(REPORTS_DIR)/5_column_balance.rpt]
utl::info FLW 1150 [format "column balance: %d flavour swaps, the groups' partition pins within %.1f ps at SS and %.1f ps at FF" \
    $swaps $spread_slow $spread_fast]
if {$odb_in eq "5_route.odb"} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
