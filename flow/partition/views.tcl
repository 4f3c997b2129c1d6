# Views for the top, one corner a session: with several corners loaded, every timing view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(WORK_HOME)/views
file mkdir $views
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics from the routed layout, read again once the SDC has set the loads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/tfp_partition_$corner.spef

# The SDC is read with two kinds of command left out. write_timing_model counts a port's driving cell
# into every arc, which would credit the top with about 25 ps of hold. And the views serve every mode at
# the top, so the case analysis that holds the scan enable is dropped and the model keeps the scan arcs
# beside the functional ones.
foreach command { set_driving_cell set_case_analysis } {
  rename $command ::view_$command
  proc $command { args } { }
}
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
foreach command { set_driving_cell set_case_analysis } {
  rename $command {}
  rename ::view_$command $command
}
read_spef $views/tfp_partition_$corner.spef

# The model includes the clock's source latency, so that is left at zero.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tfp_partition_$corner -cell_name tfp_partition $views/tfp_partition_$corner.lib

# the abstract and the netlist, once
if { ![file exists $views/tfp_partition.lef] } {
  # The bloated obstruction covers the pins too, and the router reaches a pin inside it. Windows cut at
  # the pins at the narrow M5 spacing left every pin without an access point (DRT-0073), since the
  # obstruction counts as wide metal, which needs 0.072 um.
  write_abstract_lef -bloat_occupied_layers $views/tfp_partition.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/tfp_partition.v
}

# clock arrivals with this corner alone
source flow/common/layout_report.tcl
report_clock_arrivals $::env(REPORTS_DIR)/7_clock_$corner.rpt [list max "$corner late" min "$corner early"]
