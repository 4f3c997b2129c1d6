source $::env(CLUSTER_FLOW)/groups.tcl
source $::env(CLUSTER_FLOW)/clock_structure.tcl
report_clock_structure $::env(REPORTS_DIR)/5_clock_structure.rpt
