source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
read_spef $views/$design.spef

# write_sdc leaves out clock gating checks, so each one is kept as it is read, with its objects by name
set gating_checks {}
rename set_clock_gating_check ::view_set_clock_gating_check
proc set_clock_gating_check { args } {
  ::view_set_clock_gating_check {*}$args
  set words {}
  foreach word $args {
    if { [llength $word] > 0 && [sta::is_object [lindex $word 0]] } {
      set types [lsort -unique [lmap object $word { sta::object_type $object }]]
      set command [dict get {Instance get_cells Pin get_pins Port get_ports Clock get_clocks} $types]
      set word "\[$command {[lmap object $word { get_full_name $object }]}\]"
    }
    lappend words $word
  }
  lappend ::gating_checks "set_clock_gating_check [join $words]"
}

# the mode's constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set sdc $views/${design}_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $sdc

# Commands on library cells come out once for each corner's library. Each one-line command is kept once,
# with the cell named in any library, so that the file reads with any one corner loaded.
set file [open $sdc]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
set seen {}
set continued 0
foreach line $lines {
  set single [expr { !$continued && ![string match {*\\} $line] }]
  set continued [string match {*\\} $line]
  if { [regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line] && $single } {
    if { [dict exists $seen $line] } {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

# the kit's units, which write_sdc leaves implicit
set file [open $sdc w]
puts $file "set_units -time ps -capacitance fF"
puts $file [join $kept \n]
foreach check $gating_checks {
  puts $file $check
}
close $file
