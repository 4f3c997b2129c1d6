set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set channel $::env(CLUSTER_CHANNEL)
set margin $::env(CLUSTER_MARGIN)

set master [[ord::get_db] findMaster tfp_partition]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set spine_low [expr {$margin + $height + 2.0}]
set spine_high [expr {$die_height - $margin - $height - 2.0}]

proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet ${name}*] {
        if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [get_name $port] -> bus index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] [get_name $port]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# pin sections of the south edge inside the three vertical channels
set channel_regions {}
for {set column 0} {$column < 3} {incr column} {
    set left [expr {$margin + ($column + 1) * $width + $column * $channel + 1.0}]
    lappend channel_regions "bottom:$left-[expr {$left + $channel - 2.0}]"
}

# descriptors and time base on the west edge, in bit order along the spine
set west [concat [bus_bits desc_valid] [bus_bits desc_ready] [bus_bits desc_data] [bus_bits time_base]]
set_io_pin_constraint -pin_names $west -region left:$spine_low-$spine_high -group -order

# verdicts on the east edge
set east [concat [bus_bits verdict_valid] [bus_bits verdict_ready] [bus_bits verdict_data]]
set_io_pin_constraint -pin_names $east -region right:$spine_low-$spine_high -group -order

# The core clock stands exactly at the centre of the south edge, in the middle channel, with the
# other clocks, resets, test controls and the APB target's pins beside it.
set centre [expr {$die_width / 2.0}]
# the location is the pin's centre, so half its height up from the edge
place_pin -pin_name clk -layer M5 -location [list $centre 0.1] -pin_size {0.024 0.2}
set controls [concat [bus_bits rst_n] [bus_bits pclk] [bus_bits presetn] [bus_bits scan_clk] \
    [bus_bits test_mode] [bus_bits scan_enable]]
set_io_pin_constraint -pin_names $controls -region [lindex $channel_regions 1]
set apb [concat [bus_bits psel] [bus_bits penable] [bus_bits pwrite] [bus_bits paddr] [bus_bits pwdata] \
    [bus_bits pready] [bus_bits pslverr] [bus_bits prdata]]
set_io_pin_constraint -pin_names $apb -region [lindex $channel_regions 1] -group -order

# Scan chains of stagger groups 0 and 1 (partition columns 0 and 1) use the west channel, those of
# groups 2 and 3 the east one. A scan port that feeds a partition takes its column's group, and the
# top's own chains take theirs in the order in which they are stitched after placement.
source $::env(CLUSTER_FLOW)/groups.tcl
set scan_in [bus_bits scan_in]
set scan_out [bus_bits scan_out]
set top_chains 0
set scan_group {}
foreach in $scan_in {
    set group ""
    set net [[$block findBTerm $in] getNet]
    foreach iterm [expr {$net == "NULL" ? {} : [$net getITerms]}] {
        if {[regexp {^u_partition_(\d+)$} [[$iterm getInst] getName] -> partition]} {
            set group [expr {$partition / 2}]
        }
    }
    if {$group eq ""} {
        incr top_chains
    }
    lappend scan_group $group
}
set top_groups [top_chain_groups [stagger_groups] $top_chains]
set west_scan {}
set east_scan {}
foreach in $scan_in out $scan_out group $scan_group {
    if {$group eq ""} {
        set top_groups [lassign $top_groups group]
    }
    if {$group < 2} {
        lappend west_scan $in $out
    } else {
        lappend east_scan $in $out
    }
}
set_io_pin_constraint -pin_names $west_scan -region [lindex $channel_regions 0]
set_io_pin_constraint -pin_names $east_scan -region [lindex $channel_regions 2]

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
