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

# The macros' clock lead is set here, on the routed partition, by the threshold flavour of the macro branch's
# buffers: a flavour swap keeps the footprint and changes no wire. Routing adds 10 to 14 ps at the slow
# corner to the lead that the tree stage estimates, so the lead is judged only here. The RVT flavour of a
# branch buffer adds about 2.8 times as much delay at the slow corner as at the fast one, against about 1.7 to
# 1.9 for the register tree, so the slow corner's lead comes down while the fast corner's hold at the macro
# inputs loses a third as much. For each choice of the shared trunk and root buffers, the per-macro buffers
# are moved one at a time, those of the macros clocked earliest at the slow corner first (so that the
# earliest macro, which sets the flat skew, comes later), until the lead is at PARTITION_MACRO_LEAD_PS. A move
# is kept if the slow lead stays at least that less PARTITION_MACRO_LEAD_BAND_PS and no macro input falls
# under PARTITION_MACRO_HOLD_MARGIN_PS of hold slack at the fast corner.
source flow/common/layout_report.tcl
set lead_target $::env(PARTITION_MACRO_LEAD_PS)
set lead_band $::env(PARTITION_MACRO_LEAD_BAND_PS)
set macro_hold_margin $::env(PARTITION_MACRO_HOLD_MARGIN_PS)
lassign [clock_sink_pins] lead_registers lead_macro_pins
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input && is_clock==0"]
  }
}

# slow lead between the late means, fast lead likewise, and the macro inputs under the hold margin at the fast corner
proc macro_lead { } {
  global lead_registers lead_macro_pins macro_inputs macro_hold_margin
  set slow [expr { [lindex [clock_arrival_summary $lead_registers max] 1] - [lindex [clock_arrival_summary $lead_macro_pins max] 1] }]
  set fast [expr { [lindex [clock_arrival_summary $lead_registers min] 1] - [lindex [clock_arrival_summary $lead_macro_pins min] 1] }]
  set slacks [lmap end [find_timing_paths -path_delay min -corner fast -to $macro_inputs -group_path_count [llength $macro_inputs] \
    -endpoint_path_count 1] { expr { [$end slack] * 1e12 } }]
  if { [llength $slacks] == 0 } {
    utl::error FLW 981 "macro lead: no hold path to a macro input"
  }
  set under [llength [lmap slack $slacks { if { $slack >= $macro_hold_margin } continue; set slack }]]
  list $slow $fast $under [tcl::mathfunc::min {*}$slacks]
}

proc rvt_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(SL|L)$} $name {_ASAP7_75t_R} slower] || $slower == $name } {
    return ""
  }
  set master [[ord::get_db] findMaster $slower]
  expr { $master == "NULL" ? "" : $master }
}

# per-macro buffers by their macro's late arrival at the slow corner, earliest first
set block [ord::get_db_block]
set ranked {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_macro_[0-9]+$} [$inst getName]] } {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lappend ranked [list [lindex [clock_arrival_summary $pins max] 1] $inst]
  }
}
set macro_buffers [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
set trunk [$block findInst clkbuf_macro_trunk]
set root [$block findInst clkbuf_macro_root]

proc set_flavours { insts } {
  foreach { inst master } $insts {
    $inst swapMaster $master
  }
}
set original {}
foreach inst [concat $macro_buffers [list $trunk $root]] {
  lappend original $inst [$inst getMaster]
}

# Each choice of the shared buffers (none, the trunk, the root, both) is tried, and per-macro buffers are
# added to it one at a time; the set whose slow lead comes nearest the target wins.
lassign [macro_lead] slow_before fast_before under_before macro_hold_before
set best ""
foreach shared [list {} [list $trunk] [list $root] [list $trunk $root]] {
  set_flavours $original
  set chosen {}
  foreach inst $shared {
    $inst swapMaster [rvt_master $inst]
    lappend chosen $inst
  }
  lassign [macro_lead] slow fast under hold
  if { $under > $under_before || $slow < $lead_target - $lead_band } {
    utl::info FLW 978 [format "macro lead: shared buffers {%s} to RVT not kept (slow lead %.1f ps, %d macro inputs under %.1f ps of hold)" \
      [join [lmap inst $shared { $inst getName }]] $slow $under $macro_hold_margin]
    continue
  }
  foreach inst $macro_buffers {
    if { $slow <= $lead_target } {
      break
    }
    set master [rvt_master $inst]
    if { $master == "" } {
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    lassign [macro_lead] next_slow next_fast next_under next_hold
    if { $next_slow < $lead_target - $lead_band || $next_under > $under_before } {
      $inst swapMaster $old
      continue
    }
    lassign [list $next_slow $next_fast $next_under $next_hold] slow fast under hold
    lappend chosen $inst
  }
  utl::info FLW 978 [format "macro lead: {%s} to RVT gives a slow lead of %.1f ps, fast %.1f ps, least macro input hold %.1f ps" \
    [join [lmap inst $chosen { $inst getName }]] $slow $fast $hold]
  set miss [expr { abs($slow - $lead_target) }]
  if { $best == "" || $miss < [lindex $best 0] - 0.05 || ($miss < [lindex $best 0] + 0.05 && $hold > [lindex $best 2]) } {
    set best [list $miss $chosen $hold]
  }
}
set_flavours $original
set lead_swaps {}
if { $best != "" } {
  foreach inst [lindex $best 1] {
    set master [rvt_master $inst]
    $inst swapMaster $master
    lappend lead_swaps [list [$inst getName] [$master getName]]
  }
}
lassign [macro_lead] slow_after fast_after under_after macro_hold_after
set lead_line [format "macro lead: %d branch buffers to RVT; lead of the late means %.1f to %.1f ps at the slow corner and\
  %.1f to %.1f ps at the fast one; least macro input hold %.1f to %.1f ps at the fast corner, %d inputs under %.1f ps" \
  [llength $lead_swaps] $slow_before $slow_after $fast_before $fast_after $macro_hold_before $macro_hold_after $under_after $macro_hold_margin]
utl::info FLW 979 $lead_line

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
puts $out $lead_line
puts $out [format "setup ECO: %d cells to SLVT; setup %.1f to %.1f ps at the slow corner, hold %.1f to %.1f ps at the\
  fast one" [dict size $swapped] $setup_before [worst_slack -corner slow -max] $hold_before [worst_slack -corner fast -min]]
foreach swap $lead_swaps {
  puts $out $swap
}
dict for { name entry } $swapped {
  puts $out [list $name [[[lindex $entry 0] getMaster] getName]]
}
close $out
