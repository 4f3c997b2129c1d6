source $::env(CLUSTER_FLOW)/bumps.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_box [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core_box xMin] / double($die_dbu)}]

# rails and lower straps of the spine and channels
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run in close VDD and VSS pairs over the partitions' M6 supply
# pins. The pair pitch divides the column pitch, so a pair runs over the
# centre line of every partition, where the IR analysis feeds a block's pins.
set block [ord::get_db_block]
set first [$block findInst u_partition_0]
set second [$block findInst u_partition_2]
set column_pitch [expr {([[$second getBBox] xMin] - [[$first getBBox] xMin]) / double($die_dbu)}]
set m7_pitch [expr {round($die_dbu * $column_pitch / round($column_pitch / 10.8)) / double($die_dbu)}]
set centre [expr {([[$first getBBox] xMin] + [[$first getBBox] xMax]) / 2.0 / $die_dbu}]
set m7_offset [expr {fmod($centre - 0.344 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.144 -pitch $m7_pitch -offset $m7_offset -extend_to_boundary

# M8 at its widest, eight pairs to every 50 um bump row
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0 -extend_to_boundary

# Four 2 um M9 straps of one rail stand under every bump column of that rail,
# so that a bump feeds its straps over the whole 16 um pad. pdngen drops a
# strap of the same net closer than about 2.4 um, which sets the 4.4 um pitch.
foreach net {VDD VSS} {
    set column [lindex $bump_x($net) 0]
    foreach strap {-1.5 -0.5 0.5 1.5} {
        set offset [expr {$column - $core_x + 4.4 * $strap}]
        add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch $rail_pitch -offset $offset -nets $net -extend_to_boundary
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the stock via array puts V6 cuts 34 nm apart against the 45 nm rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# the stock V8 array breaks the M8 and M9 wide-wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions join the top grid from M7 onto their M6 supply pins. The halo stays inside the rows' own
# halo, so that the first spine row beside a partition keeps its rails.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells tfp_partition -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
