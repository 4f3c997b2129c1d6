# The router's first passes on a global-route database, and its markers by rule, layer and place. A
# probe of a routing set-up, judged before a full detailed route.
read_db $::env(PROBE_ODB)
set drc $::env(PROBE_DIR)/probe_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(PROBE_ITERATIONS) -verbose 1
set ::env(MARKER_REPORT) $drc
source [file join [file dirname [info script]] route_markers.tcl]
write_db $::env(PROBE_DIR)/probe.odb
