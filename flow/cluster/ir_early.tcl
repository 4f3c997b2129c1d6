# Early static IR drop of the top grid, with the partitions as macro loads and
# each bump as a source over its pad on the M9 straps under it.
read_liberty $::env(CLUSTER_VIEWS)/tfp_partition_typ.lib
read_db $::env(CLUSTER_ODB)

set supply 0.7
set report_dir $::env(CLUSTER_BUILD)/reports/ir
source $::env(CLUSTER_FLOW)/bumps.tcl

# Layer resistance as the kit's extraction gives it (setRC.tcl). M8 and M9 have
# none there, so they take M7's resistance per square at their own width.
source $::env(CLUSTER_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1.47030E-01

# Partition load: the power of the partition's own sign-off run where there is one. Without it, the
# macros' power from the plan and the logic as report_power gave it on the placed partition at TT with
# every net toggling in one cycle of five (24.4 mW), rounded up for the clock tree that placement has not
# built yet.
set sram_mw 3.0
set regfile_mw 2.5
set partition_logic_mw 28.0
set partition_mw [expr {2 * $sram_mw + 6 * $regfile_mw + $partition_logic_mw}]
set partition_load "2 x $sram_mw + 6 x $regfile_mw macros, $partition_logic_mw logic"
if {[info exists ::env(CLUSTER_PARTITION_MW)]} {
    set partition_mw $::env(CLUSTER_PARTITION_MW)
    set partition_load "the partition's sign-off run"
}
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tfp_partition"} {
        lappend partitions [$inst getName]
    }
}
foreach partition $partitions {
    set_pdnsim_inst_power -inst $partition -power [expr {$partition_mw * 1e-3}]
}

# Top logic: its total from power.tcl, spread evenly over the placed cells, whose Liberty is not read
# here, so that the analysis adds no power of its own. The clock nets have no tree yet, so their own
# figures would put a whole clock's load on one root cell.
set stream [open $::env(CLUSTER_BUILD)/reports/ir/top_power_mw.txt]
set top_mw [string trim [read $stream]]
close $stream
set logic_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VDD] != "NULL"} {
        lappend logic_cells [$inst getName]
    }
}
foreach name $logic_cells {
    set_pdnsim_inst_power -inst $name -power [expr {$top_mw * 1e-3 / [llength $logic_cells]}]
}
puts [format "load: %d partitions at %.1f mW (%s), top logic %.1f mW over %d cells" \
    [llength $partitions] $partition_mw $partition_load $top_mw [llength $logic_cells]]

# Each bump feeds the M9 straps of its rail under its pad, at every node there: the vias down to
# that rail's M8 straps. The same points become sign-off's power sources.
set block [ord::get_db_block]
set half [expr {$bump_pad / 2.0}]
set toml [open $report_dir/tfp_cluster_bumps.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set straps(M8) {}
    set straps(M9) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend straps([[$box getTechLayer] getName]) [list \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $die_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $die_dbu}]]
            }
        }
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc [open $report_dir/$net.vsrc w]
    set lines {}
    foreach x $bump_x($net) {
        foreach y $bump_y($net) {
            puts $vsrc "$x,$y,$bump_pad,$volts"
            set points {}
            foreach m9 $straps(M9) {
                if {abs([lindex $m9 0] - $x) > $half} {
                    continue
                }
                foreach m8 $straps(M8) {
                    if {abs([lindex $m8 1] - $y) <= $half} {
                        lappend points [format {["M9", %.3f, %.3f]} [lindex $m9 0] [lindex $m8 1]]
                    }
                }
            }
            lappend lines "  [join [lsort -unique $points] {, }],"
        }
    }
    close $vsrc
    puts $toml "sources.$net = \["
    puts $toml [join $lines "\n"]
    puts $toml "\]"
    puts "$net: [llength $bump_x($net)] x [llength $bump_y($net)] bumps of $bump_pad um, [llength $lines] pads"
}
close $toml

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach net {VDD VSS} {
    check_power_grid -net $net
    analyze_power_grid -net $net -vsrc $report_dir/$net.vsrc \
        -voltage_file $report_dir/$net.voltage.csv -error_file $report_dir/$net.errors.rpt

    # worst drop at any load pin, partitions and top cells apart
    set stream [open $report_dir/$net.voltage.csv]
    gets $stream header
    set worst(partition) {0 none}
    set worst(cell) {0 none}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {abs($volts - ($net eq "VDD" ? $supply : 0.0))}]
        set kind [expr {[regexp {^u_partition_\d+$} $instance] ? "partition" : "cell"}]
        if {$drop > [lindex $worst($kind) 0]} {
            set worst($kind) [list $drop $instance]
        }
    }
    close $stream
    foreach kind {partition cell} {
        lassign $worst($kind) drop instance
        set share [expr {100.0 * $drop / $supply}]
        puts [format "RESULT %s %-9s drop %6.2f mV %5.2f%% at %s" $net $kind [expr {1e3 * $drop}] $share $instance]
        if {$share > 2.0} {
            set failed 1
        }
    }
}
if {$failed} {
    puts "IR drop above 2.0% at the top"
    exit 1
}
