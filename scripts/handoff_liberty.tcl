source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
read_spef $views/$design.spef

# The mode's SDC is read without its driving cells. write_timing_model counts a port's driver into every
# arc, and the chip's own timing adds its real driver again, which would credit the chip with about 25 ps
# of hold at each port.
rename set_driving_cell ::view_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the SDC's loads reach the parasitics only once these are read again
read_spef $views/$design.spef

set corner [dict get {slow SS typ TT fast FF} $::env(CORNERS)]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
