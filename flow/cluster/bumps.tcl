# One bump array at a 50 um pitch in x and y, centred on the die with every bump centre at least 10 um
# inside the edge. Columns alternate between VDD and VSS, so that the M9 straps under a column serve one rail,
# and every row carries both rails.
set bump_pitch 50.0
set bump_pad 16.0
set bump_edge 10.0

set die_box [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die_box dx] / double($die_dbu)}]
set die_height [expr {[$die_box dy] / double($die_dbu)}]

set bump_columns [expr {int(floor(($die_width - 2 * $bump_edge) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - 2 * $bump_edge) / $bump_pitch)) + 1}]
set bump_x0 [expr {round(500.0 * ($die_width - $bump_pitch * ($bump_columns - 1)) / 2.0) / 500.0}]
set bump_y0 [expr {round(500.0 * ($die_height - $bump_pitch * ($bump_rows - 1)) / 2.0) / 500.0}]

set bump_x(VDD) {}
set bump_x(VSS) {}
for {set k 0} {$k < $bump_columns} {incr k} {
    lappend bump_x([expr {$k % 2 ? "VSS" : "VDD"}]) [expr {$bump_x0 + $k * $bump_pitch}]
}
set bump_y(VDD) {}
for {set k 0} {$k < $bump_rows} {incr k} {
    lappend bump_y(VDD) [expr {$bump_y0 + $k * $bump_pitch}]
}
set bump_y(VSS) $bump_y(VDD)

# a rail's columns stand twice the bump pitch apart
set rail_pitch [expr {2 * $bump_pitch}]

# spacing of the whole array, both rails together
set bump_sites {}
foreach net {VDD VSS} {
    foreach x $bump_x($net) {
        foreach y $bump_y($net) {
            lappend bump_sites [list $x $y]
        }
    }
}
set bump_spacing inf
foreach first $bump_sites {
    foreach second $bump_sites {
        if {$first ne $second} {
            set distance [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
            set bump_spacing [expr {min($bump_spacing, $distance)}]
        }
    }
}
if {$bump_spacing < $bump_pitch - 0.001} {
    error [format "bumps %.3f um apart, closer than the %.1f um pitch" $bump_spacing $bump_pitch]
}
