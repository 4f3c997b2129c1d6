# run from the project's root: FLOORPLAN_DB=build/partition/results/3_place.odb openroad -exit scripts/check_floorplan.tcl
set config_file flow/partition/config.mk
set platform $::env(FLOW_HOME)/platforms/asap7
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

proc setting { name } {
  global config_file
  set file [open $config_file]
  set text [read $file]
  close $file
  if { ![regexp -line "^(?:export )?$name = (.*)$" $text -> value] } {
    error "$config_file sets no $name"
  }
  return [string trim $value]
}

proc um { value } {
  ord::dbu_to_microns $value
}

# design
set db_file $::env(FLOORPLAN_DB)
if { [file extension $db_file] == ".def" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro [setting PARTITION_MACROS] {
    read_lef $platform/lef/$macro.lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]

# utilization: cells, taps and macros over the core, with the part of the hold budget not yet spent
set placed_area 0.0
set hold_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set placed_area [expr { $placed_area + $area }]
  if { [string match HB* [$master getName]] } {
    set hold_area [expr { $hold_area + $area }]
  }
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set target [setting PARTITION_UTILIZATION]
set budget [setting PARTITION_HOLD_BUDGET_UM2]
set planned [expr { ($placed_area + max(0.0, $budget - $hold_area)) / $core_area }]
# Repair between synthesis, which sizes the core, and placement moves the figure by a few points.
set tolerance 0.02
result utilization [expr { abs($planned - $target) <= $tolerance }] \
  [format "%.1f%% with the unspent hold budget (%.1f%% placed), target %.0f%% +- %.0f" \
    [expr { 100 * $planned }] [expr { 100 * $placed_area / $core_area }] [expr { 100 * $target }] [expr { 100 * $tolerance }]]

# aspect
set aspect [expr { double([$die dx]) / [$die dy] }]
result aspect [expr { abs($aspect - [setting PARTITION_ASPECT]) <= 0.01 }] \
  [format "die %.3f x %.3f um, %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# pins on the south edge
set off_edge {}
set signal_ports 0
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box yMin] != [$die yMin] } {
        lappend off_edge [$term getName]
      }
    }
  }
}
result pins [expr { [llength $off_edge] == 0 }] \
  "$signal_ports ports, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"

# macros: the side that holds a macro's signal pins must face the core's inside
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    incr sum [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    incr count
  }
  expr { $sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east" }
}

proc macro_named { macros master } {
  lmap inst $macros { if { [[$inst getMaster] getName] != $master } { continue } ; set inst }
}

set row_height 0.27
set parameters [macro_named $macros fakeram_256x128]
set identification [macro_named $macros fakeram7_64x256]
set regfiles [macro_named $macros fakeregfile_128x64]
result macro_count [expr { [llength $parameters] == 1 && [llength $identification] == 1 && [llength $regfiles] == 6 }] \
  "[llength $parameters] parameter SRAM, [llength $identification] identification SRAM, [llength $regfiles] regfiles"

foreach inst $parameters {
  set box [$inst getBBox]
  result parameter_sram [expr { [$inst getOrient] == "MY" && [$box xMin] == [$core xMin] && [pin_side $inst] == "east" }] \
    "[$inst getOrient], west side at [um [$box xMin]] um (core [um [$core xMin]]), pins [pin_side $inst]"
}
foreach inst $identification {
  set box [$inst getBBox]
  set gap [um [expr { [$core xMax] - [$box xMax] }]]
  result identification_sram [expr { [$inst getOrient] == "R0" && $gap < 0.054 && [pin_side $inst] == "west" }] \
    "[$inst getOrient], [format %.3f $gap] um from the east side, pins [pin_side $inst]"
}

# regfiles: back-to-back pairs along the north edge, R0 west and MY east, recovery state in the middle pair
set ordered [lsort -integer -index 0 [lmap inst $regfiles { list [[$inst getBBox] xMin] $inst }]]
set pairs_ok [expr { [llength $ordered] == 6 }]
set centre_ok 0
set north_ok 1
foreach { west east } $ordered {
  set west_inst [lindex $west 1]
  set east_inst [lindex $east 1]
  set gap [um [expr { [[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax] }]]
  if { [$west_inst getOrient] != "R0" || [$east_inst getOrient] != "MY" || $gap > 0.1 || $gap < 0
       || [pin_side $west_inst] != "west" || [pin_side $east_inst] != "east" } {
    set pairs_ok 0
  }
  foreach inst [list $west_inst $east_inst] {
    if { [um [expr { [$core yMax] - [[$inst getBBox] yMax] }]] >= $row_height } {
      set north_ok 0
    }
  }
}
if { [llength $ordered] == 6 } {
  foreach entry [lrange $ordered 2 3] {
    set name [string map {\\ {}} [[lindex $entry 1] getName]]
    incr centre_ok [expr { [string first [lindex [setting PARTITION_REGFILE_PAIRS] 1] $name] >= 0 }]
  }
}
result regfile_pairs $pairs_ok "three pairs, R0 beside MY, backs together, pins facing the channels"
result regfile_north $north_ok "every regfile against the north edge"
result recovery_centre [expr { $centre_ok == 2 }] "the middle pair is [lindex [setting PARTITION_REGFILE_PAIRS] 1]"

# keep-outs: no row within the halo of a macro, and a soft blockage over each regfile channel
set halo_x [expr { [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]] - 1 }]
set halo_y [expr { [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]] - 1 }]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
         && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y } {
      lappend crowded [string map {\\ {}} [$inst getName]]
    }
  }
}
result macro_halo [expr { [llength $crowded] == 0 }] \
  "rows kept [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um from every macro [lsort -unique $crowded]"
set soft 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft
  }
}
result channel_blockages [expr { $soft == [llength $regfiles] / 2 + 1 }] "$soft soft blockages over the regfile channels"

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

# routing layers and supply pins
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend high [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach layer [wire_layers $wire] {
      if { [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level } {
        lappend high $layer
      }
    }
  }
}
result routing_layers [expr { $top_layer == "M6" && [llength $high] == 0 }] \
  "MAX_ROUTING_LAYER $top_layer, [llength $high] shapes above it"
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr { $supply_layers == "M6" }] "supply pins on $supply_layers"

# scan: every register a scan flop on a chain, chains at most 600 flops and within 5% of each other
source scripts/chains.tcl
set plain [llength [lmap inst [$block getInsts] {
  if { ![regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]] } { continue }
  set inst
}]]
set scan_flops [llength [lmap inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set inst
}]]
lassign [chain_lengths $block {}] lengths broken
set chained [tcl::mathop::+ {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan_flops [expr { $plain == 0 && $chained == $scan_flops }] \
  "$scan_flops scan flops, $chained on chains, $plain registers without scan"
result chains [expr { [llength $broken] == 0 && $longest <= 600 && $shortest > 0 && $longest <= 1.05 * $shortest }] \
  "[llength $lengths] chains of $lengths flops [lrange $broken 0 1]"

puts "$passes passed, $failures failed"
exit [expr { $failures > 0 }]
