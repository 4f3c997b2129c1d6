# The mean arrival of each stagger group's edge in shift at one corner (EDGES_CORNER), on a routed top
# with its extracted parasitics, for the tester's drive and strobe bands of the shift constraints. One
# corner a session, since with several loaded a generated clock's latency mixes them.
#   EDGES_CORNER=slow EDGES_ODB=... EDGES_SPEF=... CLUSTER_VIEWS=... CLUSTER_PLATFORM=... \
#     openroad -exit scripts/shift_edges.tcl
# It prints one line a group: the mean over the top's registers of the group, as the sign-off's port
# budget counts it (the SDC helper's mean_clock_arrival), and the earliest and latest arrival at the
# partitions' clock pins of the group's column. A group with no register on the top prints "none" for
# the mean. Then one line a group with the worst setup and hold slack of its input and output ports, and
# with EDGES_PORT_LINES=1 one line a scan port. It fails when a file is missing or a group's edge reaches neither registers nor partitions.
foreach name {EDGES_CORNER EDGES_ODB EDGES_SPEF CLUSTER_VIEWS CLUSTER_PLATFORM} {
    if {![info exists ::env($name)]} {
        puts "FAIL shift edges: $name is not set"
        exit 2
    }
}
set corner $::env(EDGES_CORNER)
if {$corner ni {slow typ fast}} {
    puts "FAIL shift edges: no corner $corner"
    exit 2
}
set suffix [dict get {slow SS typ TT fast FF} $corner]
set platform $::env(CLUSTER_PLATFORM)
set files [list $::env(EDGES_ODB) $::env(EDGES_SPEF) $::env(CLUSTER_VIEWS)/tfp_partition_$corner.lib]
foreach vt {LVT RVT SLVT} {
    foreach {kind release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
    }
}
foreach file $files {
    if {![file isfile $file]} {
        puts "FAIL shift edges: missing $file"
        exit 2
    }
}
foreach library [lrange $files 2 end] {
    read_liberty $library
}
read_db $::env(EDGES_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_ROOT)/constraints/cluster/shift.sdc
read_spef $::env(EDGES_SPEF)
set_propagated_clock [all_clocks]
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave every
# register behind a gate out of its group. The gates are taken as open through SE at 0 instead, which
# gives the same clock path.
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}
source /opt/signoff/sdc.tcl

# latest arrival of a clock at a pin, in ps from the clock's own edge
proc pin_arrival {pin clock side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> name] && $name eq $clock} {
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
        }
    }
    $paths finish
    return $found
}

set failed 0
for {set group 0} {$group < 4} {incr group} {
    set clock scan_clk_group$group
    set mean [mean_clock_arrival $clock]
    set registers [llength [all_registers -clock $clock -clock_pins]]
    set pins {}
    foreach partition [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
        foreach side {min max} {
            set time [pin_arrival [get_pins u_partition_$partition/clk] $clock $side]
            if {$time ne ""} {
                lappend pins $time
            }
        }
    }
    if {![llength $pins] && $registers == 0} {
        puts "FAIL shift edges: group $group reaches no register and no partition"
        incr failed
        continue
    }
    set mean_text [expr {$registers == 0 || $mean == 0.0 ? "none" : [format %.1f $mean]}]
    puts [format "EDGE %s group %d top registers %4d mean %s partition pins %.1f to %.1f ps" $corner $group $registers \
        $mean_text [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}

# The worst setup and hold slack of each group's ports against its tester clock: inputs are the paths that
# the tester clock launches, outputs the paths that it captures.
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
for {set group 0} {$group < 4} {incr group} {
    set tester [get_clocks scan_clk_tester$group]
    set figures {}
    foreach {side option} {inputs -from outputs -to} {
        foreach {kind min_max} {setup max hold min} {
            lappend figures $side $kind [worst_of [find_timing_paths $option $tester -path_delay $min_max -group_path_count 1]]
        }
    }
    puts [format "PORTS %s group %d inputs setup %s hold %s outputs setup %s hold %s ps" $corner $group {*}[lmap {a b c} $figures {set c}]]
}
# With EDGES_PORT_LINES=1, each scan port's worst setup and hold slack, one line a port, to compare builds.
if {[info exists ::env(EDGES_PORT_LINES)] && $::env(EDGES_PORT_LINES)} {
    foreach port [lsort -dictionary [lmap object [get_ports {scan_in[*] scan_out[*]}] {get_full_name $object}]] {
        set option [expr {[string match scan_in* $port] ? "-from" : "-to"}]
        puts [format "PORT %s %s setup %s hold %s ps" $corner $port \
            [worst_of [find_timing_paths $option [get_ports $port] -path_delay max -group_path_count 1]] \
            [worst_of [find_timing_paths $option [get_ports $port] -path_delay min -group_path_count 1]]]
    }
}
exit [expr {$failed > 0}]
