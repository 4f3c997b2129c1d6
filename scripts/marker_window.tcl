# Picture of a router marker's window: the metal and via layers M1 to M3, cells and their names, one net
# highlighted. Wrote doc/images/w3_marker_window.png from the routed partition, for the marker
# "Metal Spacing, net u_contexts.g_context[2].gated_clk against VSS at (71.338, 15.669) on M2":
#   MARKER_ODB=build/partition/results/5_route.odb MARKER_NET='u_contexts.g_context\[2\].gated_clk' \
#   MARKER_BOX='71.338 15.669 71.375 15.696' MARKER_AREA='70.6 15.0 72.1 16.4' MARKER_PNG=doc/images/w3_marker_window.png \
#   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/marker_window.tcl
read_db $::env(MARKER_ODB)
set block [ord::get_db_block]
gui::clear_highlights -1
gui::set_display_controls "*" visible false
foreach layer {M1 V1 M2 V2 M3} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set net [$block findNet $::env(MARKER_NET)]
if {$net == "NULL"} {
    puts "ERROR: no net $::env(MARKER_NET)"
    exit 1
}
gui::highlight_net [$net getName] 0
gui::add_ruler {*}$::env(MARKER_BOX)
lassign $::env(MARKER_AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($y1 - $y0) / 700.0}] $::env(MARKER_PNG)
