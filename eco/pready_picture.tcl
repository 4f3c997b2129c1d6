# Picture of the pready ECO on the routed top: the 16 x 8 um around the new AND gate, with the cells, the gate
# and the three nets that the ECO routed highlighted, and no other wire. Run: openroad -exit
# eco/pready_picture.tcl with ECO_ODB and ECO_IMAGE set (QT_QPA_PLATFORM=offscreen).
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set gate [$block findInst u_apb_target/pready_reset_gate]
if {$gate == "NULL"} {
    utl::error FLW 1205 "pready picture: no cell u_apb_target/pready_reset_gate in $::env(ECO_ODB)"
}
set box [$gate getBBox]
set micron [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
set ::eco_area [list [expr {$x - 8}] [expr {$y - 4}] [expr {$x + 8}] [expr {$y + 4}]]
set ::eco_nets {}
foreach iterm [$gate getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend ::eco_nets [[$iterm getNet] getName]
    }
}
gui::show {
    gui::clear_highlights -1
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name u_apb_target/pready_reset_gate -highlight 0
    foreach net $::eco_nets {
        select -type Net -name $net -highlight 1
    }
    save_image -area $::eco_area -resolution 0.01 $::env(ECO_IMAGE)
} false
