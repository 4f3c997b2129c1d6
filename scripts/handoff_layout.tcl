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
write_abstract_lef -bloat_occupied_layers $views/$design.lef
# windows in the bloated obstructions at the signal pins, at each pin layer's side and end-to-end spacing
puts [exec python3 scripts/lef_pin_access.py $views/$design.lef --margin M3:0.018:0.031 --margin M4:0.024:0.04 \
    --margin M5:0.024:0.04]
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
