source flow/common/summary.tcl
source flow/common/layout_report.tcl
set reports $::env(REPORTS_DIR)

# The stock report reads the parasitics once, after which fast-corner hold differs from sign-off's by a
# few ps, so each corner reads them again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# figures of the routed partition
report_clock_arrivals $reports/6_clock.rpt
report_hold_buffers $reports/6_hold.rpt
report_cells $reports/6_cells.rpt
report_slack $reports/6_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/6_hold_paths.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/5_route_drc.rpt]]]
utl::info FLW 960 "detailed route: $markers markers"

# routed picture
gui::show "set ::image_file $reports/routed.png; source flow/common/routed_image.tcl" false
