source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_1_fill.sdc

# parasitics of the routed and filled layout at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set setup_margin $::env(PARTITION_ECO_SETUP_MARGIN_PS)
set hold_margin $::env(PARTITION_ECO_HOLD_MARGIN_PS)

# the SLVT master of a standard cell, if it has one of another flavour
proc faster_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster] } {
    return ""
  }
  set master [[ord::get_db] findMaster $faster]
  if { $master == "NULL" } {
    return ""
  }
  return $master
}

# the data-path cells of paths under the setup margin at the slow corner, clock tree and registers aside
proc setup_cells { margin } {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]
           || ($net != "NULL" && [$net getSigType] == "CLOCK") } {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  dict values $cells
}

proc hold_cells { margin } {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm != "NULL" } {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set tried [dict create]
set swapped [dict create]
for { set round 1 } { $round <= 5 } { incr round } {
  set changed 0
  foreach inst [setup_cells $setup_margin] {
    set master [faster_master $inst]
    if { $master != "" && ![dict exists $tried [$inst getName]] } {
      dict set tried [$inst getName] 1
      dict set swapped [$inst getName] [list $inst [$inst getMaster]]
      $inst swapMaster $master
      incr changed
    }
  }
  if { !$changed } {
    break
  }

  # A faster cell shortens hold paths through it too. Swaps on a path that falls under the hold margin at
  # the fast corner are taken back.
  set hold_paths [hold_cells $hold_margin]
  dict for { name entry } $swapped {
    if { [dict exists $hold_paths $name] } {
      lassign $entry inst master
      $inst swapMaster $master
      dict unset swapped $name
    }
  }
}

set out [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
puts $out [format "setup ECO: %d cells to SLVT; setup %.1f to %.1f ps at the slow corner, hold %.1f to %.1f ps at the\
  fast one" [dict size $swapped] $setup_before [worst_slack -corner slow -max] $hold_before [worst_slack -corner fast -min]]
dict for { name entry } $swapped {
  puts $out [list $name [[[lindex $entry 0] getMaster] getName]]
}
close $out
