# Scan chains against the clock leaves of one level's database: the leaves (the cells that drive register
# clock pins, clock gates included) and their flops, the joins between leaves along today's chains, the hold
# cells by class with the scan port paths apart, and, where the database is from before hold repair and a
# mode's SDC is given, the fast-corner hold slack of the Q to SI paths, split into paths between two flops of
# one leaf and paths between leaves. Reads the database only.
#
# Run in the stock flow's environment, which loads the corners' libraries:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=scripts/scan_leaves.tcl \
#     LEAVES_ODB=FILE [LEAVES_SDC=FILE LEAVES_MARGIN_PS=10] LEAVES_REPORT=FILE
source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/scan.tcl
source flow/common/restitch.tcl
source flow/cluster/hold_classes.tcl
# a database after hold repair has hold cells between a scan port and its buffer
set ::restitch_through_hold_cells 1

foreach name {LEAVES_ODB LEAVES_REPORT} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 1121 "$name is not set"
  }
}
if { ![file exists $::env(LEAVES_ODB)] } {
  utl::error FLW 1122 "no database $::env(LEAVES_ODB)"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LEAVES_ODB)
set block [ord::get_db_block]
set out [open $::env(LEAVES_REPORT) w]
puts $out "Scan chains and clock leaves of [file tail $::env(LEAVES_ODB)] (scripts/scan_leaves.tcl)"

# leaves
set leaves [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if { [restitch_flop_p $inst] } {
    lappend scan_flops [$inst getName]
    dict lappend leaves [restitch_leaf $inst] [$inst getName]
  }
}
set sizes [lsort -integer [lmap {leaf members} $leaves { llength $members }]]
set kinds [dict create]
dict for {leaf members} $leaves {
  set inst [$block findInst $leaf]
  dict incr kinds [expr { $inst == "NULL" ? "port" : [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""] }]
}
puts $out [format "leaves: %d, driving %d scan flops; flops per leaf %d to %d, median %d; leaf cells: %s" \
  [dict size $leaves] [llength $scan_flops] [lindex $sizes 0] [lindex $sizes end] \
  [lindex $sizes [expr { [llength $sizes] / 2 }]] [join [lmap {k n} $kinds { list $k $n }] ", "]]

# chains and their joins between leaves
set ::restitch_crossed {}
set chains [restitch_trace_all scan_in* scan_out* $scan_flops]
set links 0
set joins 0
set lines {}
foreach chain $chains {
  set flops [dict get $chain flops]
  set chain_joins 0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    incr links
    if { [restitch_leaf [lindex $flops [expr { $i - 1 }]]] ne [restitch_leaf [lindex $flops $i]] } {
      incr chain_joins
    }
  }
  incr joins $chain_joins
  lappend lines [format "  %-14s %4d flops, %4d leaves, %4d joins between leaves" [[dict get $chain in] getName] \
    [llength $flops] [llength [lsort -unique [lmap inst $flops { restitch_leaf $inst }]]] $chain_joins]
}
puts $out [format "chains: %d, %d Q to SI links between flops, %d of them join flops of different leaves (%.1f%%)" \
  [llength $chains] $links $joins [expr { 100.0 * $joins / max(1, $links) }]]
foreach line $lines {
  puts $out $line
}

# hold cells by class; a scan-path cell is counted by what drives its chain: a flop (Q to SI), a port
# (the path from a scan port to its first flop or to a partition's scan_in), or anything else
set counts [dict create]
set area 0.0
set names [hold_cell_names $block]
foreach name $names {
  set inst [$block findInst $name]
  set class [hold_cell_class $inst]
  if { $class eq "si" } {
    lassign [hold_chain_driver [hold_cell_input_net $inst]] kind driver
    if { $kind eq "port" } {
      set class port_to_si
    } elseif { $kind eq "cell" && [restitch_flop_p [$block findInst [file dirname $driver]]] } {
      set class q_to_si
    } else {
      set class other_si
    }
  }
  dict incr counts $class
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1.0e6 }]
}
puts $out [format "hold cells: %d, %.1f um2; by class: %s" [llength $names] $area \
  [join [lmap class {q_to_si port_to_si other_si input_port from_partition to_partition output_port top} {
    format "%s %d" $class [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }] }] ", "]]
puts $out "  (at a partition, from_partition and to_partition count paths from and to its macros)"

# Q to SI hold slack at the fast corner, before repair
if { [info exists ::env(LEAVES_SDC)] } {
  set margin [expr { [info exists ::env(LEAVES_MARGIN_PS)] ? $::env(LEAVES_MARGIN_PS) : 0.0 }]
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  # sourced as the flow sources it: read_sdc stops at a command over two lines (STA-0341)
  source $::env(LEAVES_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set same {}
  set across {}
  set untimed 0
  foreach chain $chains {
    set flops [dict get $chain flops]
    for { set i 1 } { $i < [llength $flops] } { incr i } {
      set capture [lindex $flops $i]
      set slack [get_property [get_pins [$capture getName]/SI] slack_min]
      if { $slack eq "" || ![string is double $slack] } {
        utl::error FLW 1123 "no hold slack at [$capture getName]/SI"
      }
      if { $slack > 1e6 } {
        # no hold check reaches this SI in the mode (an unclocked launch or capture)
        incr untimed
        continue
      }
      # the libraries' time unit, ps
      if { [restitch_leaf [lindex $flops [expr { $i - 1 }]]] eq [restitch_leaf $capture] } {
        lappend same $slack
      } else {
        lappend across $slack
      }
    }
  }
  puts $out [format "Q to SI hold slack at the fast corner with %s, placement parasitics, before repair (ps); under\
    the repair margin of %.0f ps:" [file tail $::env(LEAVES_SDC)] $margin]
  puts $out "  $untimed paths have no hold check in this mode"
  foreach {label values} [list "one leaf" $same "two leaves" $across] {
    if { ![llength $values] } {
      puts $out [format "  %-10s no paths" $label]
      continue
    }
    set sorted [lsort -real $values]
    set under [llength [lmap v $values { expr { $v < $margin ? 1 : [continue] } }]]
    set negative [llength [lmap v $values { expr { $v < 0 ? 1 : [continue] } }]]
    puts $out [format "  %-10s %5d paths: least %6.1f, median %6.1f, most %6.1f; %5d under the margin, %5d under 0" \
      $label [llength $values] [lindex $sorted 0] [lindex $sorted [expr { [llength $sorted] / 2 }]] \
      [lindex $sorted end] $under $negative]
  }
}
close $out
puts [exec cat $::env(LEAVES_REPORT)]
