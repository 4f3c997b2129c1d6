# Router markers of the top by rule, layer and place: over a partition, at a partition's port edge, in a
# vertical channel, in the spine or in the margins. Runs in openroad on the database the router read.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(MARKER_REPORT)
if {![file exists $report]} {
    puts "no marker report $report"
    exit 2
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tfp_partition"} {
        set box [$inst getBBox]
        set port_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {$port_y / double($dbu)}]]
    }
}
if {[llength $partitions] != 8} {
    puts "expected 8 partitions, found [llength $partitions]"
    exit 2
}
set rows_low [tcl::mathfunc::min {*}[lmap p $partitions {lindex $p 1}]]
set rows_high [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 3}]]
set spine_low [tcl::mathfunc::min {*}[lmap p $partitions {expr {[lindex $p 4] > ($rows_low + $rows_high) / 2 ? [lindex $p 4] : Inf}}]]
set spine_high [tcl::mathfunc::max {*}[lmap p $partitions {expr {[lindex $p 4] < ($rows_low + $rows_high) / 2 ? [lindex $p 4] : -Inf}}]]

proc place_of {x y} {
    global partitions spine_low spine_high rows_low rows_high
    foreach p $partitions {
        lassign $p x0 y0 x1 y1 port_y
        if {$x >= $x0 && $x <= $x1 && abs($y - $port_y) <= 1.0} {
            return port_edge
        }
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return over_partition
        }
    }
    if {$y > $spine_high && $y < $spine_low} {
        return spine
    }
    if {$y > $rows_low && $y < $rows_high} {
        return channel
    }
    return margin
}

set stream [open $report]
set type ""
set markers 0
set unparsed 0
array set count {}
while {[gets $stream line] >= 0} {
    if {[regexp {violation type:\s*(.+)$} $line -> type]} {
        set type [string trim $type]
        continue
    }
    if {[regexp {bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        set place [place_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        incr markers
        foreach key [list "type:$type" "layer:$layer" "place:$place" "combo:$type | $layer | $place"] {
            if {![info exists count($key)]} {
                set count($key) 0
            }
            incr count($key)
        }
    } elseif {[regexp {bbox} $line]} {
        incr unparsed
    }
}
close $stream
if {$unparsed} {
    puts "$unparsed marker lines not parsed"
    exit 2
}

puts "$markers markers in $report"
foreach kind {type layer place combo} {
    set rows {}
    foreach key [array names count "$kind:*"] {
        lappend rows [list [string range $key [string length "$kind:"] end] $count($key)]
    }
    set rows [lsort -integer -decreasing -index 1 $rows]
    if {$kind eq "combo"} {
        puts "most frequent:"
        foreach row [lrange $rows 0 14] {
            puts [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
        }
    } else {
        puts "by $kind: [join [lmap row $rows {join $row =}] {, }]"
    }
}
