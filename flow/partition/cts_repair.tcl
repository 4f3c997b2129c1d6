source flow/common/summary.tcl
source flow/common/layout_report.tcl

# Nets of the tree by depth from the clock port, through buffers only, so that none lies behind a clock gate
proc clock_tree_levels { } {
  set source [lindex [get_property [lindex [all_clocks] 0] sources] 0]
  set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  set levels [dict create 0 [list $net]]
  set depth 0
  while { [dict exists $levels $depth] } {
    foreach net [dict get $levels $depth] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            dict lappend levels [expr { $depth + 1 }] $output
          }
        }
      }
    }
    incr depth
  }
  return $levels
}

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc nearest_net { nets x y } {
  set best ""
  foreach net $nets {
    set distance [distance_to_net $net $x $y]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  lindex $best 1
}

# the instance of the net nearest to the point, as its centre
proc nearest_pin { net x y } {
  set best ""
  foreach iterm [$net getITerms] {
    set point [centre [[$iterm getInst] getBBox]]
    lassign $point pin_x pin_y
    set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $point]
    }
  }
  lindex $best 1
}

proc distance_to_net { net x y } {
  lassign [nearest_pin $net $x $y] pin_x pin_y
  expr { abs($pin_x - $x) + abs($pin_y - $y) }
}

# The macros hang on a branch of their own, so that they load no register net. Each macro gets a clock
# buffer beside its clock pins, a trunk buffer at their centre drives those, and a root buffer drives the
# trunk. The root's input goes to the nearest tree net of the depth at which the macros' lead on the
# registers' mean arrival at the slow corner, as estimated here plus the growth from here to the routed
# partition (PARTITION_MACRO_LEAD_GROWTH_PS, measured on release 1.0), comes nearest
# PARTITION_MACRO_TAP_LEAD_PS. That is the lead before the last stage, which sets the routed lead down to
# PARTITION_MACRO_LEAD_PS by the branch buffers' threshold flavour (flow/partition/eco_swaps.tcl).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_sink_pins] registers
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]

# x of each VDD strap on M5 midway to its nearest VSS strap, in dbu, in increasing order
proc strap_pair_centres { } {
  set block [ord::get_db_block]
  foreach net { VDD VSS } {
    set centres($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" } {
          lappend centres($net) [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      }
    }
  }
  set pairs {}
  foreach vdd [lsort -integer -unique $centres(VDD)] {
    set nearest ""
    foreach vss $centres(VSS) {
      if { $nearest == "" || abs($vss - $vdd) < abs($nearest - $vdd) } {
        set nearest $vss
      }
    }
    lappend pairs [expr { ($vdd + $nearest) / 2 }]
  }
  return $pairs
}

proc clock_buffer { master name x y } {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set root [clock_buffer $buffer_master clkbuf_macro_root 0 0]
set trunk [clock_buffer $buffer_master clkbuf_macro_trunk 0 0]
[$trunk findITerm A] connect [[$root findITerm Y] getNet]
set trunk_net [[$trunk findITerm Y] getNet]
set macro_pins {}
set straps [strap_pair_centres]
set index 0
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins [lmap pin [macro_clock_pins $inst] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [$iterm getNet] != "NULL" } { continue }
    lappend macro_pins $pin
    set iterm
  }]
  if { ![llength $pins] } {
    continue
  }

  # beside the pins, on the core side of the macro edge that carries them
  lassign [centre [[lindex $pins 0] getBBox]] pin_x pin_y
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 1.0]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set x [expr { max([$box xMin] - $gap - [$buffer_master getWidth], [$core xMin]) }]
  } else {
    set x [expr { [$box xMax] + $gap }]
  }

  # A macro clock buffer draws the largest supply current of any cell and the grid stops short of the
  # macro's halo, so the buffer is centred on the first strap pair outside the halo. Through the thin
  # M1 and M2 rails, 2.5 um to the nearest VDD strap cost it 3 mV of static drop.
  set width [$buffer_master getWidth]
  set centre ""
  foreach strap $straps {
    if { $x < [$box xMin] && $strap + $width / 2 <= $x + $width } {
      set centre $strap
    } elseif { $x > [$box xMin] && $strap - $width / 2 >= $x && $centre == "" } {
      set centre $strap
    }
  }
  if { $centre != "" } {
    set x [expr { $centre - $width / 2 }]
  }
  set y [expr { min($pin_y, [$core yMax] - [$buffer_master getHeight]) }]
  set buffer [clock_buffer $buffer_master clkbuf_macro_$index $x $y]
  foreach iterm $pins {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  [$buffer findITerm A] connect $trunk_net
  incr index
  incr sum_x $x
  incr sum_y $y
}

set macros_x [expr { $sum_x / $index }]
set macros_y [expr { $sum_y / $index }]
$trunk setLocation $macros_x $macros_y

# The root stands beside the tap, so the tree takes one short stub, and drives a single wire to the trunk
# buffer at the macros' centre.
set choice ""
dict for {depth nets} [clock_tree_levels] {
  if { $depth > 1 } {
    break
  }
  set tap [nearest_net $nets $macros_x $macros_y]
  $root setLocation {*}[nearest_pin $tap $macros_x $macros_y]
  [$root findITerm A] connect $tap
  estimate_parasitics -placement
  set lead_slow [expr { [lindex [clock_arrival_summary $registers max] 1] - [lindex [clock_arrival_summary $macro_pins max] 1] }]
  set lead_fast [expr { [lindex [clock_arrival_summary $registers min] 1] - [lindex [clock_arrival_summary $macro_pins min] 1] }]
  set miss [expr { abs($lead_slow + $::env(PARTITION_MACRO_LEAD_GROWTH_PS) - $::env(PARTITION_MACRO_TAP_LEAD_PS)) }]
  if { $choice == "" || $miss < [lindex $choice 0] } {
    set choice [list $miss $tap $depth $lead_slow $lead_fast]
  }
  [$root findITerm A] disconnect
}
lassign $choice miss tap depth lead_slow lead_fast
$root setLocation {*}[nearest_pin $tap $macros_x $macros_y]
[$root findITerm A] connect $tap
estimate_parasitics -placement
utl::info FLW 941 [format "%d macros on clkbuf_macro_root from %s (depth %d), %.1f ps ahead at the slow corner and %.1f ps at the fast one,\
  %.1f ps expected at the slow corner when routed, for %.1f ps" $index [$tap getName] $depth $lead_slow $lead_fast \
  [expr { $lead_slow + $::env(PARTITION_MACRO_LEAD_GROWTH_PS) }] $::env(PARTITION_MACRO_TAP_LEAD_PS)]

# The tree-stage database, before the chains change. The chains are then stitched again by clock leaf,
# before the first repair: bands of 14 um (about two leaves), and a swap of neighbouring leaves for the
# later one first where it lengthens the path by at most 5 um.
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
source flow/common/scan.tcl
source flow/common/restitch.tcl
set scan_flops {}
foreach inst [$block getInsts] {
  if { [restitch_flop_p $inst] } {
    lappend scan_flops [$inst getName]
  }
}
restitch [list [list partition $scan_flops {}]] $scan_flops 14.0 5.0 $::env(REPORTS_DIR)/4_restitch.rpt
estimate_parasitics -placement

# The functional case analysis holds the scan enable constant, so repair_design has left its net, which
# reaches every scan flop, without buffers. It is repaired with the case analysis lifted.
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_design_helper

# port budgets against the built tree, and the case analysis again
set ::clock_tree_built 1
source $::env(PARTITION_SDC)

# setup at both corners, then hold in the functional mode with the hold cells free
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures after the tree
set reports $::env(REPORTS_DIR)
report_clock_arrivals $reports/4_clock.rpt
report_hold_buffers $reports/4_hold.rpt
report_cells $reports/4_cells.rpt
report_slack $reports/4_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/4_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/4_hold_paths.rpt
