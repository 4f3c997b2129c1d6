# run from the project's root on a level's final database:
#   CHECK_DB=build/partition/results/6_final.odb openroad -exit scripts/check_final.tcl
#   CHECK_DB=build/cluster/results/6_final.odb CHECK_PARTITION_DB=build/partition/results/6_final.odb openroad -exit scripts/check_final.tcl
set failures 0
set passes 0

proc result { name ok detail } {
  global failures passes
  if { $ok } {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc stop { message } {
  puts "FAIL final check could not run: $message"
  exit 2
}

proc um { value } {
  ord::dbu_to_microns $value
}

proc area_of { master } {
  expr { [um [$master getWidth]] * [um [$master getHeight]] }
}

proc load_block { path } {
  if { ![file isfile $path] } {
    stop "missing $path"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] || $db == "NULL" } {
    stop "cannot read $path"
  }
  set chip [$db getChip]
  if { $chip == "NULL" } {
    stop "$path holds no design"
  }
  return [$chip getBlock]
}

# Hold buffers are the resizer's hold repair instances (hold1, hold2 and on) and every hold cell, less
# the stagger delay line, whose HB4 stages are function. Their share is of the standard-cell area without
# macros, fill and decap. The SLVT share is of the cells without macros, taps, fill and decap.
proc cell_figures { block } {
  set figures [dict create cells 0 slvt 0 cell_area 0.0 hold_area 0.0 hold_count 0 delay_stages 0 scan_flops 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP)} $name] } {
      continue
    }
    dict set figures cell_area [expr { [dict get $figures cell_area] + [area_of $master] }]
    if { [string match u_clock_control/u_delay_* [$inst getName]] } {
      dict incr figures delay_stages
    } elseif { [regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[1-4]xp67_} $name] } {
      dict incr figures hold_count
      dict set figures hold_area [expr { [dict get $figures hold_area] + [area_of $master] }]
    }
    if { [string match TAPCELL* $name] } {
      continue
    }
    dict incr figures cells
    if { [string match *_ASAP7_75t_SL $name] } {
      dict incr figures slvt
    }
    if { [string match SDFH* $name] } {
      dict incr figures scan_flops
    }
  }
  return $figures
}

source scripts/chains.tcl

proc share { part whole } {
  expr { $whole > 0 ? 100.0 * $part / $whole : 100.0 }
}

proc report_cells { label figures } {
  set hold [share [dict get $figures hold_area] [dict get $figures cell_area]]
  result "hold_buffers_$label" [expr { $hold < 8.0 }] [format "%d hold buffers, %.1f of %.1f um2 of cells, %.2f%%, limit under 8%%%s" \
    [dict get $figures hold_count] [dict get $figures hold_area] [dict get $figures cell_area] $hold \
    [expr { [dict get $figures delay_stages] ? ", [dict get $figures delay_stages] delay line stages not counted" : "" }]]
  set slvt [share [dict get $figures slvt] [dict get $figures cells]]
  result "slvt_$label" [expr { $slvt <= 32.0 }] [format "%d of %d cells SLVT, %.2f%%, limit 32%%" \
    [dict get $figures slvt] [dict get $figures cells] $slvt]
}

# design
if { ![info exists ::env(CHECK_DB)] } {
  stop "CHECK_DB is not set"
}
if { ![file isfile $::env(CHECK_DB)] } {
  stop "missing $::env(CHECK_DB)"
}
if { [catch { read_db $::env(CHECK_DB) } message] } {
  stop "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
set level [expr { [$block getName] == "tfp_cluster" ? "cluster" : "partition" }]
set figures [cell_figures $block]

if { $level == "partition" } {
  report_cells partition $figures
  puts "$passes passed, $failures failed"
  exit [expr { $failures > 0 }]
}

# the partition's own figures, which count once for each instance
if { ![info exists ::env(CHECK_PARTITION_DB)] } {
  stop "CHECK_PARTITION_DB is not set"
}
set partition_block [load_block $::env(CHECK_PARTITION_DB)]
set partition_figures [cell_figures $partition_block]
lassign [chain_lengths $partition_block {}] partition_lengths partition_broken
if { [llength $partition_broken] } {
  stop "partition chains: [lindex $partition_broken 0]"
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tfp_partition" } {
    lappend partitions $inst
  }
}
set count [llength $partitions]
result partition_count [expr { $count == 8 }] "$count partitions"

# cells, the top alone and with its partitions
report_cells top $figures
set whole [dict create]
foreach key [dict keys $figures] {
  dict set whole $key [expr { [dict get $figures $key] + $count * [dict get $partition_figures $key] }]
}
report_cells cluster $whole

# stagger groups: every clock sink that a group root reaches through buffers, clock gates and the APB mux
set group_flops {0 0 0 0}
set reached [dict create]
for { set group 0 } { $group < 4 } { incr group } {
  # odb keeps the generate block's brackets escaped
  set root [$block findInst "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux"]
  if { $root == "NULL" } {
    stop "no root for stagger group $group"
  }
  set nets [list [[$root findITerm Y] getNet]]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "CLK" } {
        dict lappend reached [$inst getName] $group
        lset group_flops $group [expr { [lindex $group_flops $group] + 1 }]
      } elseif { $master == "tfp_partition" && $pin == "clk" } {
        dict lappend reached [$inst getName] $group
        lset group_flops $group [expr { [lindex $group_flops $group] + [dict get $partition_figures scan_flops] }]
      } elseif { [regexp {^(ICG|BUF|INV|HB|AO22)} $master] && $pin ni {ENA SE A2 B2} } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
}
set total_flops [expr { [dict get $figures scan_flops] + $count * [dict get $partition_figures scan_flops] }]
set unassigned 0
set doubled 0
foreach inst [concat $partitions [lmap inst [$block getInsts] { if { ![string match SDFH* [[$inst getMaster] getName]] } { continue } ; set inst }]] {
  if { ![dict exists $reached [$inst getName]] } {
    incr unassigned
  } elseif { [llength [dict get $reached [$inst getName]]] > 1 } {
    incr doubled
  }
}
set shares [lmap flops $group_flops { format %.1f%% [share $flops $total_flops] }]
set largest [tcl::mathfunc::max {*}[lmap flops $group_flops { share $flops $total_flops }]]
result stagger_groups [expr { $largest <= 30.0 && $unassigned == 0 && $doubled == 0 && [tcl::mathop::+ {*}$group_flops] == $total_flops }] \
  "groups of [join $group_flops {, }] of $total_flops scan flops ([join $shares {, }]), limit 30%, $unassigned unassigned, $doubled in two groups"

# chains across both levels
lassign [chain_lengths $block $partition_lengths] lengths broken
set known [lmap length $lengths { if { $length < 0 } { continue } ; set length }]
set longest [tcl::mathfunc::max {*}$known]
set shortest [tcl::mathfunc::min {*}$known]
result chains [expr { [llength $broken] == 0 && $longest <= 600 && $shortest > 0 && $longest <= 1.05 * $shortest }] \
  [format "%d chains of %d to %d flops, %.2f%% apart, limits 600 and 5%% %s" [llength $lengths] $shortest $longest \
    [share [expr { $longest - $shortest }] $shortest] [lrange $broken 0 1]]

# outline and channels
set die [$block getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
result aspect [expr { abs($aspect - 2.0) <= 0.01 }] [format "die %.3f x %.3f um, %.3f, target 2" [um [$die dx]] [um [$die dy]] $aspect]

set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set upper {}
set lower {}
foreach inst $partitions {
  set box [$inst getBBox]
  if { ([$box yMin] + [$box yMax]) / 2 > $middle } {
    lappend upper [list [$box xMin] $inst]
  } else {
    lappend lower [list [$box xMin] $inst]
  }
}
set wrong {}
foreach row [list $upper $lower] orient {R0 MX} {
  foreach entry $row {
    if { [[lindex $entry 1] getOrient] != $orient } {
      lappend wrong "[[lindex $entry 1] getName] [[lindex $entry 1] getOrient]"
    }
  }
}
result partition_orientation [expr { [llength $upper] == 4 && [llength $lower] == 4 && [llength $wrong] == 0 }] \
  "[llength $upper] in the upper row (R0), [llength $lower] in the lower row (MX), wrong: [join $wrong {, }]"

set channels {}
foreach row [list $upper $lower] {
  set ordered [lsort -integer -index 0 $row]
  for { set i 1 } { $i < [llength $ordered] } { incr i } {
    set west [[lindex $ordered [expr { $i - 1 }] 1] getBBox]
    set east [[lindex $ordered $i 1] getBBox]
    lappend channels [um [expr { [$east xMin] - [$west xMax] }]]
  }
}
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
result channels [expr { [llength $channels] == 6 && $widest <= 12.0 && $narrowest > 0 }] \
  [format "%d channels of %.3f to %.3f um, limit 12 um" [llength $channels] $narrowest $widest]

# pin edges
set misplaced {}
set outside {}
set ports 0
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  if { [regexp {^(desc_|time_base)} $name] } {
    set edge west
  } elseif { [regexp {^verdict_} $name] } {
    set edge east
  } else {
    set edge south
  }
  incr ports
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set on [expr { $edge == "west" ? [$box xMin] <= [$die xMin] : $edge == "east" ? [$box xMax] >= [$die xMax] : [$box yMin] <= [$die yMin] }]
      if { !$on } {
        lappend misplaced "$name ($edge)"
      }
      if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
        lappend outside [format "%s (%.3f %.3f %.3f %.3f)" $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}
result pins [expr { [llength $misplaced] == 0 && $ports > 0 }] \
  "$ports ports, descriptors and time base west, verdicts east, the rest south, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
result pins_inside_die [expr { [llength $outside] == 0 }] "[llength $outside] pin shapes reach outside the die [lrange $outside 0 2]"

# layers of a net's routing, read with the wire decoder since dbWire has no shape list in Tcl
proc wire_layers { wire } {
  set decoder [odb::dbWireDecoder]
  set layers {}
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] } {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# routing layers: signals up to M7, M8 and M9 for power only
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer M7] getRoutingLevel]
set high_signals {}
set power_layers {}
set routed 0
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  if { !$supply && [$net getWire] != "NULL" } {
    incr routed
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
        lappend layers [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    lappend layers {*}[wire_layers $wire]
  }
  foreach layer [lsort -unique $layers] {
    if { $supply } {
      lappend power_layers $layer
    } elseif { [[$tech findLayer $layer] getRoutingLevel] > $signal_top } {
      lappend high_signals "[$net getName] $layer"
    }
  }
}
set power_layers [lsort -unique $power_layers]
result routing_layers [expr { $routed > 0 && [llength $high_signals] == 0 && "M8" in $power_layers && "M9" in $power_layers }] \
  "$routed signal nets routed, [llength $high_signals] of them above M7 [lrange $high_signals 0 2], supply on [join $power_layers {, }]"

puts "$passes passed, $failures failed"
exit [expr { $failures > 0 }]
