source flow/common/summary.tcl
source flow/common/layout_report.tcl
set reports $::env(REPORTS_DIR)

# The stock repair at global route is skipped, because it repairs hold with the hold cells barred. This one
# repairs slew and capacitance, then setup at both corners, then hold in the functional mode with them free.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
# A level may give the paths from its scan inputs a hold margin of their own (ROUTE_SCAN_PORT_HOLD_MARGIN_PS):
# such a path is the port buffer and one wire to the chain's first flop, so it has no delay of its own to
# absorb what legalisation and the detailed route take from it, and the repair above leaves it at the
# common margin. Each one under its own margin gets hold cells in front of its first flop, one at a time.
if { [info exists ::env(ROUTE_SCAN_PORT_HOLD_MARGIN_PS)] } {
  set port_margin $::env(ROUTE_SCAN_PORT_HOLD_MARGIN_PS)
  set port_cells 0
  foreach port [get_ports scan_in*] {
    for { set round 0 } { $round < 6 } { incr round } {
      set path_end [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
      if { $path_end eq "" } {
        utl::error FLW 1141 "no hold path from [get_full_name $port]"
      }
      set slack [get_property $path_end slack]
      if { $slack >= $port_margin } {
        break
      }
      set endpoint [get_property $path_end endpoint]
      set inst [[sta::sta_to_db_pin $endpoint] getInst]
      insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins [list $endpoint] \
        -location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] \
        -buffer_name scan_port_hold_$port_cells -net_name scan_port_hold_net_$port_cells
      incr port_cells
      estimate_parasitics -global_routing
      utl::info FLW 1142 [format "%s: hold %.1f ps at %s, against %.1f ps: one hold cell" [get_full_name $port] $slack \
        [get_full_name $endpoint] $port_margin]
    }
  }
  utl::info FLW 1143 "scan input paths: $port_cells hold cells to the margin of $port_margin ps"
}
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_timing.rpt
check_placement -verbose

# figures at global route
estimate_parasitics -global_routing
report_clock_arrivals $reports/5_clock.rpt
if {[info exists ::env(ROUTE_REPORT_TCL)]} {
  source $::env(ROUTE_REPORT_TCL)
}
report_hold_buffers $reports/5_hold.rpt
report_cells $reports/5_cells.rpt
report_slack $reports/5_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/5_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/5_hold_paths.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# Global routing has already stopped the flow on overflow. Detailed routing also waits for timing within
# the limits, since it gains some setup slack and no hold slack.
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
if { $setup < $::env(ROUTE_SETUP_LIMIT_PS) || $hold < $::env(ROUTE_HOLD_LIMIT_PS) } {
  utl::error FLW 950 [format "global route: setup %.1f ps at the slow corner and hold %.1f ps at the fast one,\
    limits %s and %s ps" $setup $hold $::env(ROUTE_SETUP_LIMIT_PS) $::env(ROUTE_HOLD_LIMIT_PS)]
}
