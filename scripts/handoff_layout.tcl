source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

# parasitics
# The platform's RCX rules hold a single extraction corner (model 0), which serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef

# abstract and netlist
# The bloated obstruction covers the pins, as the top's router reads the partition's abstract.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
