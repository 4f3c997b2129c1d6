# One corner a session, since with several loaded a generated clock's latency mixes them.
set corner $::env(STAGGER_CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set platform $::env(CLUSTER_PLATFORM)
set minimum_gap 500.0
set maximum_share 30.0

foreach vt {LVT RVT SLVT} {
    foreach {kind release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
    }
}
read_liberty $::env(CLUSTER_VIEWS)/tfp_partition_$corner.lib
read_db $::env(CLUSTER_ODB)
read_sdc $::env(CLUSTER_ROOT)/constraints/cluster/shift.sdc
if {[info exists ::env(STAGGER_SPEF)]} {
    read_spef $::env(STAGGER_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave every
# register behind a gate out of its group. The gates are taken as open through SE at 0 instead, which
# gives the same clock path.
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}

# a broken delay line, to see the check fail: every stage annotated with no delay
if {[info exists ::env(STAGGER_BROKEN)]} {
    set sdf [file join [file dirname $::env(CLUSTER_ODB)] stagger_broken.sdf]
    set stream [open $sdf w]
    puts $stream "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"tfp_cluster\") (DIVIDER /) (TIMESCALE 1ps)"
    set stages 0
    foreach cell [get_cells -filter "ref_name =~ HB*" *] {
        set name [get_full_name $cell]
        if {[string match u_clock_control/u_delay_* $name]} {
            set name [string map {\[ \\\[ \] \\\] . \\.} $name]
            puts $stream "(CELL (CELLTYPE \"[get_property $cell ref_name]\") (INSTANCE $name)"
            puts $stream "  (DELAY (ABSOLUTE (IOPATH A Y (0:0:0) (0:0:0)))))"
            incr stages
        }
    }
    puts $stream ")"
    close $stream
    read_sdf $sdf
    puts "$stages delay line stages annotated with 0 ps"
}

# Arrival window of each group's rising edge over its sinks, with the 5% OCV of the SDC. A partition's
# sink is its clk pin, to which its own insertion delay (STAGGER_PARTITION_LATENCY, min and max in ps,
# from the partition's run) is added.
set period [get_property [get_clocks scan_clk] period]
set partition_latency {0 0}
if {[info exists ::env(STAGGER_PARTITION_LATENCY)]} {
    set partition_latency $::env(STAGGER_PARTITION_LATENCY)
}
report_worst_slack -max > /dev/null
for {set group 0} {$group < 4} {incr group} {
    set name scan_clk_group$group
    set early($group) Inf
    set late($group) -Inf
    foreach pin [all_registers -clock $name -clock_pins] {
        set inside {0 0}
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "tfp_partition"} {
            set inside $partition_latency
        }
        foreach side {min max} offset $inside {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne $name} {
                    continue
                }
                set time [expr {[sta::time_sta_ui [$path arrival]] + $offset}]
                if {$side eq "min"} {
                    set early($group) [expr {min($early($group), $time)}]
                } else {
                    set late($group) [expr {max($late($group), $time)}]
                }
            }
            $paths finish
        }
    }
    if {$early($group) == Inf || $late($group) == -Inf} {
        puts "no propagated arrival of $name at its sinks"
        exit 2
    }
}

# scan flops by group, the partitions counted with their own
set stream [open $::env(PARTITION_NETLIST)]
set partition_flops [regexp -all -line {^\s*(SDFH|DFFHQN)x\d_ASAP7_75t_[A-Z]+\s} [read $stream]]
close $stream
set total 0
for {set group 0} {$group < 4} {incr group} {
    set flops($group) 0
    foreach cell [all_registers -clock scan_clk_group$group -cells] {
        set master [get_property $cell ref_name]
        if {[string match SDFH* $master]} {
            incr flops($group)
        } elseif {$master eq "tfp_partition"} {
            incr flops($group) $partition_flops
        }
    }
    incr total $flops($group)
}

puts [format "stagger at %s, scan_clk period %.0f ps, %d scan flops (%d in each partition)" \
    $corner $period $total $partition_flops]
puts "group  first ps  last ps  scan flops  share"
set failed 0
for {set group 0} {$group < 4} {incr group} {
    set share [expr {100.0 * $flops($group) / $total}]
    puts [format "%5d  %8.1f  %7.1f  %10d  %4.1f%%" $group $early($group) $late($group) $flops($group) $share]
    if {$share > $maximum_share} {
        set failed 1
    }
}
# the delay lines' own delay from the first stage's input to the last stage's output
foreach line {1 3} {
    set stages {}
    foreach cell [get_cells -filter "ref_name =~ HB*" *] {
        set name [get_full_name $cell]
        if {[regexp "^u_clock_control/u_delay_$line/g_stage\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
            lappend stages [list $index $name]
        } elseif {[regexp "^u_clock_control/u_delay_$line/extension_(\\d+)$" $name -> index]} {
            lappend stages [list [expr {1000 + $index}] $name]
        }
    }
    if {![llength $stages]} {
        puts "no stages found in delay line $line"
        exit 2
    }
    set stages [lsort -integer -index 0 $stages]
    set first [get_pins "[lindex $stages 0 1]/A"]
    set last [get_pins "[lindex $stages end 1]/Y"]
    set times {}
    foreach side {min max} {
        set from [sta::vertex_worst_arrival_path_rf [lindex [$first vertices] 0] rise $side]
        set to [sta::vertex_worst_arrival_path_rf [lindex [$last vertices] 0] rise $side]
        if {$from == "NULL" || $to == "NULL"} {
            puts "no arrival through delay line $line"
            exit 2
        }
        lappend times [expr {[sta::time_sta_ui [$to arrival]] - [sta::time_sta_ui [$from arrival]]}]
    }
    puts [format "delay line %d: %d stages, %.1f ps early, %.1f ps late, %.1f and %.1f ps a stage" $line \
        [llength $stages] {*}$times [expr {[lindex $times 0] / [llength $stages]}] [expr {[lindex $times 1] / [llength $stages]}]]
}
# Each shift gate needs its clock-gating check, since it alone guards the change between shift and
# capture. A gate whose check the timer does not report fails the stagger.
if {[info exists ::env(STAGGER_DROP_GATE)]} {
    set_disable_timing [get_pins "u_clock_control/g_shift\\\[$::env(STAGGER_DROP_GATE)\\\].u_gate/B"]
}
puts "shift gate  gating setup ps  gating hold ps"
for {set group 0} {$group < 4} {incr group} {
    set enable [get_pins "u_clock_control/g_shift\\\[$group\\\].u_gate/B"]
    set slacks {}
    foreach min_max {max min} {
        set ends [find_timing_paths -to $enable -path_delay $min_max]
        set slack ""
        foreach end $ends {
            if {[$end is_gated_clock]} {
                set slack [format %.1f [sta::time_sta_ui [$end slack]]]
            }
        }
        lappend slacks $slack
    }
    if {[lindex $slacks 0] eq "" || [lindex $slacks 1] eq ""} {
        puts [format "%10d  no clock-gating check" $group]
        set failed 1
        continue
    }
    puts [format "%10d  %15s  %14s" $group {*}$slacks]
    if {[lindex $slacks 0] < 0 || [lindex $slacks 1] < 0} {
        set failed 1
    }
}
puts "gap        ps"
foreach {from to} {0 1 1 2 2 3 3 0} {
    set next [expr {$early($to) + ($to == 0 ? $period : 0)}]
    set gap [expr {$next - $late($from)}]
    puts [format "%d -> %d  %7.1f" $from $to $gap]
    if {$gap < $minimum_gap} {
        set failed 1
    }
}
if {$failed} {
    puts "STAGGER FAIL: a gap is under $minimum_gap ps, a group holds more than $maximum_share% of the scan flops, or a shift gate misses its gating check"
    exit 1
}
puts "STAGGER PASS"
