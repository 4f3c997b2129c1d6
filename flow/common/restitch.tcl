# Scan chains again by clock leaf, once the clock arrivals are final and before the first hold repair.
#
# Placement stitches the chains by location, before the tree exists, so consecutive flops of a chain sit on
# different clock leaves and at the fast corner most Q to SI paths lose hold by what their capture leaf lags
# their launch leaf. Here the chains are traced from their scan inputs, and each set of chains (a level's
# chains, or one stagger group's at the top) takes its flops again in this order: flops grouped by the cell
# that drives their clock pin (the leaf), leaves in a serpentine over bands by their centres, the
# later-arriving leaf first where two neighbours can swap at little wire, and a short path by location
# within a leaf. The sequence is cut into the same chains with the same lengths, so every chain keeps its
# scan_in and scan_out bit. Only connections change; no placed cell moves. The buffers that the resizer put
# on the scan nets that are rewired, and that then drive nothing, are removed. Port buffers (port_buffer_*)
# and the inverter at the end of an odd top chain (scan_out_inverter_*) stay, and each chain's new first flop
# connects behind its input port buffer.
#
# The stage fails when a chain cannot be traced from its scan_in to its scan_out, when the flops traced
# differ from the level's scan flops, or when a scan port has no buffer beside its pin.

# distance from a port's pin within which its port buffer must stand, in um
set ::restitch_port_buffer_um 6.0

proc restitch_flop_p { inst } {
  string match SDFH* [[$inst getMaster] getName]
}

proc restitch_kept_p { inst } {
  regexp {^(port_buffer_|scan_out_inverter_)} [$inst getName]
}

# a buffer or hold cell that the resizer may have put on a scan net: one input, one output, not kept
proc restitch_pass_p { inst } {
  expr { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![restitch_kept_p $inst] }
}

proc restitch_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc restitch_input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# The scan loads behind a net through pass cells: {si ITERM} for a flop's SI, {end INST} for a kept cell
# that leads to the chain's scan_out (named in ends). The pass cells crossed are added to the global list
# ::restitch_crossed.
proc restitch_scan_loads { net ends } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" && [restitch_flop_p $inst] } {
        lappend found [list si $iterm]
      } elseif { [$inst getName] in $ends } {
        lappend found [list end $inst]
      } elseif { [restitch_pass_p $inst] && [restitch_output_net $inst] != "NULL" } {
        lappend ::restitch_crossed [$inst getName]
        lappend nets [restitch_output_net $inst]
      }
    }
  }
  return $found
}

proc restitch_pin_um { term } {
  set box [[lindex [$term getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc restitch_inst_um { inst } {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# hold cells between a port and its buffer are passed over when this is set: a reading of a database after
# hold repair (scripts/scan_leaves.tcl), never the restitch stage itself
set ::restitch_through_hold_cells 0

# the port buffer on a scan port's pin: the only load of an input's net, or the driver of an output's
proc restitch_port_buffer { term } {
  set net [$term getNet]
  set name [$term getName]
  if { $net == "NULL" } {
    utl::error FLW 1101 "scan port $name is not connected"
  }
  for { set step 0 } { $step < 20 } { incr step } {
    if { [$term getIoType] eq "INPUT" } {
      set iterms [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $iterms] != 1 } {
        utl::error FLW 1102 "scan port $name has no buffer beside its pin: its net has [llength $iterms] loads"
      }
      set buffer [[lindex $iterms 0] getInst]
    } else {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        utl::error FLW 1102 "scan port $name has no buffer beside its pin: nothing drives it"
      }
      set buffer [$driver getInst]
    }
    if { !$::restitch_through_hold_cells || ![string match HB* [[$buffer getMaster] getName]] } {
      break
    }
    set net [expr { [$term getIoType] eq "INPUT" ? [restitch_output_net $buffer] : [[restitch_input_iterm $buffer] getNet] }]
  }
  if { ![string match port_buffer_* [$buffer getName]] } {
    utl::error FLW 1102 "scan port $name has no buffer beside its pin: [$buffer getName] ([[$buffer getMaster] getName]) meets it"
  }
  lassign [restitch_pin_um $term] px py
  lassign [restitch_inst_um $buffer] bx by
  set distance [expr { abs($px - $bx) + abs($py - $by) }]
  if { $distance > $::restitch_port_buffer_um } {
    utl::error FLW 1102 [format "scan port %s has no buffer beside its pin: %s stands %.1f um from it" $name \
      [$buffer getName] $distance]
  }
  return $buffer
}

# The kept cell at the head of a chain's output: from the scan_out port back through kept cells and pass
# cells to the flop that drives it. Returns {flop head}, head being the kept cell whose input the last
# flop reaches.
proc restitch_output_end { out_term } {
  set buffer [restitch_port_buffer $out_term]
  set head $buffer
  set inst $buffer
  for { set step 0 } { $step < 100 } { incr step } {
    set input [restitch_input_iterm $inst]
    if { $input == "NULL" } {
      utl::error FLW 1103 "chain to [$out_term getName] cannot be traced: [$inst getName] has no input net"
    }
    set driver [[$input getNet] getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 1103 "chain to [$out_term getName] cannot be traced: nothing drives [[$input getNet] getName]"
    }
    set inst [$driver getInst]
    if { [restitch_flop_p $inst] } {
      return [list $inst $head]
    }
    if { [restitch_kept_p $inst] } {
      set head $inst
    } elseif { ![restitch_pass_p $inst] } {
      utl::error FLW 1103 "chain to [$out_term getName] cannot be traced: [$inst getName] ([[$inst getMaster] getName]) drives it"
    }
  }
  utl::error FLW 1103 "chain to [$out_term getName] cannot be traced: no flop within 100 cells"
}

# One chain from its scan_in to its scan_out: a dict with in, out, in_buffer, head (the kept cell at the
# output end) and flops (instances, from scan_in).
proc restitch_trace { in_term out_term } {
  set in_buffer [restitch_port_buffer $in_term]
  lassign [restitch_output_end $out_term] last head
  set name "[$in_term getName] to [$out_term getName]"
  set flops {}
  set net [restitch_output_net $in_buffer]
  while { 1 } {
    set loads [restitch_scan_loads $net [list [$head getName]]]
    if { [llength $loads] != 1 } {
      set what [expr { [llength $flops] ? "after [[lindex $flops end] getName]" : "at its port buffer" }]
      utl::error FLW 1103 "chain $name cannot be traced $what: [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind load
    if { $kind eq "end" } {
      break
    }
    set inst [$load getInst]
    if { [llength $flops] > 100000 } {
      utl::error FLW 1103 "chain $name cannot be traced: it does not end"
    }
    lappend flops $inst
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      utl::error FLW 1103 "chain $name cannot be traced: [$inst getName] drives no net"
    }
    set net [$qn getNet]
  }
  if { ![llength $flops] || [lindex $flops end] != $last } {
    utl::error FLW 1103 "chain $name cannot be traced: it reaches its scan_out from another flop than it ends on"
  }
  dict create in $in_term out $out_term in_buffer $in_buffer head $head flops $flops
}

# whether a net reaches a pin of a block (a partition) through buffers, hold cells and inverters
proc restitch_reaches_block { net } {
  if { $net == "NULL" } {
    return 0
  }
  set nets [list $net]
  for { set step 0 } { [llength $nets] && $step < 1000 } { incr step } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        return 1
      }
      if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [restitch_output_net $inst] != "NULL" } {
        lappend nets [restitch_output_net $inst]
      }
    }
  }
  return 0
}

# every chain, traced, from the scan inputs whose chains reach a flop of this level (a top port that feeds
# a partition's scan_in directly is left out); the flops traced must be the scan flops named in expected
proc restitch_trace_all { in_pattern out_pattern expected } {
  set chains {}
  set seen [dict create]
  foreach in_term [scan_ports $in_pattern] out_term [scan_ports $out_pattern] {
    if { $in_term eq "" || $out_term eq "" } {
      utl::error FLW 1104 "scan ports: [llength [scan_ports $in_pattern]] inputs and [llength [scan_ports $out_pattern]] outputs"
    }
    if { [restitch_reaches_block [$in_term getNet]] } {
      continue
    }
    set chain [restitch_trace $in_term $out_term]
    foreach flop [dict get $chain flops] {
      if { [dict exists $seen [$flop getName]] } {
        utl::error FLW 1105 "[$flop getName] is traced on two chains"
      }
      dict set seen [$flop getName] 1
    }
    lappend chains $chain
  }
  set missing {}
  foreach name $expected {
    if { ![dict exists $seen $name] } {
      lappend missing $name
    }
  }
  set extra [expr { [dict size $seen] - ([llength $expected] - [llength $missing]) }]
  if { [llength $missing] || $extra } {
    utl::error FLW 1105 "the flops traced differ from the level's scan flops: [llength $missing] not on a chain\
      ([join [lrange $missing 0 4] {, }]), $extra traced that are not scan flops"
  }
  return $chains
}

# each flop's clock arrival at the fast corner (the least over the corners), in ps
proc restitch_arrivals { flops } {
  worst_slack -min
  set arrivals [dict create]
  foreach inst $flops {
    set pin [get_pins [$inst getName]/CLK]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    if { $path == "NULL" } {
      utl::error FLW 1106 "[$inst getName]/CLK has no clock arrival"
    }
    dict set arrivals [$inst getName] [expr { [$path arrival] * 1e12 }]
    regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock
    dict set ::restitch_clock [$inst getName] $clock
  }
  return $arrivals
}

proc restitch_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  expr { $driver == "NULL" ? [$net getName] : [[$driver getInst] getName] }
}

proc restitch_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# The flops in chain order: leaves in a serpentine over bands of band_um by their centres, from the band
# nearest start (a point in um) at the end nearest it; then each pair of neighbouring leaves whose later
# one arrives later is swapped where that lengthens the path by at most swap_um; within a leaf a nearest
# neighbour path from the point where the previous leaf ended, shortened by 2-opt.
proc restitch_order { flops arrivals start band_um swap_um } {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [restitch_leaf $inst] $inst
  }
  set entries {}
  dict for {leaf members} $leaves {
    set sx 0.0
    set sy 0.0
    set sum 0.0
    foreach inst $members {
      lassign [restitch_inst_um $inst] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      set sum [expr { $sum + [dict get $arrivals [$inst getName]] }]
    }
    set n [llength $members]
    lappend entries [list $leaf [expr { $sx / $n }] [expr { $sy / $n }] [expr { $sum / $n }]]
  }
  if { ![llength $entries] } {
    return {}
  }
  # bands counted from the start's side
  set ys [lmap entry $entries { lindex $entry 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set from_low [expr { abs([lindex $start 1] - $low) <= abs([lindex $start 1] - $high) }]
  set keyed {}
  foreach entry $entries {
    lassign $entry leaf x y
    set band [expr { int(($from_low ? $y - $low : $high - $y) / $band_um) }]
    lappend keyed [list $band $x $entry]
  }
  set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  # the first band runs from the end nearest the start
  set xs [lmap entry $entries { lindex $entry 1 }]
  set west [expr { abs([lindex $start 0] - [tcl::mathfunc::min {*}$xs]) <= abs([lindex $start 0] - [tcl::mathfunc::max {*}$xs]) }]
  set order {}
  set index 0
  foreach band $bands {
    set members [lmap item $keyed { expr { [lindex $item 0] == $band ? [list [lindex $item 1] [lindex $item 2]] : [continue] } }]
    set eastward [expr { ($index % 2 == 0) == $west }]
    set members [lsort -real -index 0 [expr { $eastward ? "-increasing" : "-decreasing" }] $members]
    foreach member $members {
      lappend order [lindex $member 1]
    }
    incr index
  }

  # A swap of neighbours b and c in a ... b c ... d run changes the joins a-b, b-c, c-d into a-c, c-b, b-d.
  # It is made when the later leaf then comes first at b-c, the lag summed over the three joins falls,
  # and the path grows by at most swap_um.
  set swaps 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set changed 0
    for { set i 0 } { $i + 1 < [llength $order] } { incr i } {
      set b [lindex $order $i]
      set c [lindex $order [expr { $i + 1 }]]
      if { [lindex $c 3] <= [lindex $b 3] } {
        continue
      }
      set a [expr { $i > 0 ? [lindex $order [expr { $i - 1 }]] : "" }]
      set d [expr { $i + 2 < [llength $order] ? [lindex $order [expr { $i + 2 }]] : "" }]
      set before [restitch_lag_sum [list $a $b $c $d]]
      set after [restitch_lag_sum [list $a $c $b $d]]
      set grow [expr { [restitch_path_um [list $a $c $b $d]] - [restitch_path_um [list $a $b $c $d]] }]
      if { $after < $before && $grow <= $swap_um } {
        set order [lreplace $order $i [expr { $i + 1 }] $c $b]
        incr swaps
        incr changed
      }
    }
    if { !$changed } {
      break
    }
  }

  # within each leaf, nearest neighbour from where the path stands
  set point $start
  set sequence {}
  foreach entry $order {
    set left [dict get $leaves [lindex $entry 0]]
    set entry_point $point
    set path {}
    while { [llength $left] } {
      set best -1
      set best_distance 0
      set k 0
      foreach inst $left {
        set distance [restitch_distance $point [restitch_inst_um $inst]]
        if { $best < 0 || $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend path $inst
      set point [restitch_inst_um $inst]
    }
    set path [restitch_two_opt $entry_point $path]
    lappend sequence {*}$path
    set point [restitch_inst_um [lindex $path end]]
  }
  list $sequence [llength $order] $swaps
}

# A leaf's path shortened by reversing stretches of it (2-opt), its start point fixed and its end free.
proc restitch_two_opt { start path } {
  set points [concat [list $start] [lmap inst $path { restitch_inst_um $inst }]]
  set n [llength $points]
  set improved 1
  for { set round 0 } { $improved && $round < 20 } { incr round } {
    set improved 0
    for { set i 1 } { $i < $n - 1 } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < $n } { incr j } {
        # reverse points i..j: the edges (i-1, i) and (j, j+1) become (i-1, j) and (i, j+1)
        set a [lindex $points [expr { $i - 1 }]]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set before [restitch_distance $a $b]
        set after [restitch_distance $a $c]
        if { $j + 1 < $n } {
          set d [lindex $points [expr { $j + 1 }]]
          set before [expr { $before + [restitch_distance $c $d] }]
          set after [expr { $after + [restitch_distance $b $d] }]
        }
        if { $after < $before - 1e-6 } {
          set points [concat [lrange $points 0 [expr { $i - 1 }]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr { $j + 1 }] end]]
          set path [concat [lrange $path 0 [expr { $i - 2 }]] [lreverse [lrange $path [expr { $i - 1 }] [expr { $j - 1 }]]] \
            [lrange $path $j end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# positive lag summed over the joins of a run of leaf entries {leaf x y arrival}; empty entries are skipped
proc restitch_lag_sum { run } {
  set sum 0.0
  set run [lsearch -all -inline -not -exact $run ""]
  for { set i 0 } { $i + 1 < [llength $run] } { incr i } {
    set lag [expr { [lindex $run [expr { $i + 1 }] 3] - [lindex $run $i 3] }]
    set sum [expr { $sum + max(0.0, $lag) }]
  }
  return $sum
}

proc restitch_path_um { run } {
  set sum 0.0
  set run [lsearch -all -inline -not -exact $run ""]
  for { set i 0 } { $i + 1 < [llength $run] } { incr i } {
    set sum [expr { $sum + [restitch_distance [lrange [lindex $run $i] 1 2] [lrange [lindex $run [expr { $i + 1 }]] 1 2]] }]
  }
  return $sum
}

# Manhattan length of a chain from its input buffer through its flops to the kept cell at its output, in um
proc restitch_chain_um { chain } {
  set point [restitch_inst_um [dict get $chain in_buffer]]
  set sum 0.0
  foreach inst [dict get $chain flops] {
    set next [restitch_inst_um $inst]
    set sum [expr { $sum + [restitch_distance $point $next] }]
    set point $next
  }
  expr { $sum + [restitch_distance $point [restitch_inst_um [dict get $chain head]]] }
}

# joins between leaves of one chain, and the worst (largest) capture-minus-launch lag at them
proc restitch_joins { flops arrivals } {
  set joins {}
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    set launch [lindex $flops [expr { $i - 1 }]]
    set capture [lindex $flops $i]
    if { [restitch_leaf $launch] ne [restitch_leaf $capture] } {
      set from_clock [dict get $::restitch_clock [$launch getName]]
      set to_clock [dict get $::restitch_clock [$capture getName]]
      if { $from_clock ne $to_clock } {
        # two clocks in the mode that the stage reads (the APB domain into the core): no lag between them
        if { $::restitch_recording } {
          lappend ::restitch_clock_joins [list [$launch getName] [$capture getName] "$from_clock to $to_clock"]
        }
        continue
      }
      lappend joins [list [$launch getName] [$capture getName] \
        [expr { [dict get $arrivals [$capture getName]] - [dict get $arrivals [$launch getName]] }]]
    }
  }
  return $joins
}

# Rewires the chains of one set to the new sequence, cut at the chains' own lengths. Returns the names of the
# pass cells on the old scan nets that now drive nothing, which the caller removes.
proc restitch_rewire { chains sequence } {
  set offset 0
  foreach chain $chains {
    set length [llength [dict get $chain flops]]
    set members [lrange $sequence $offset [expr { $offset + $length - 1 }]]
    incr offset $length
    set previous [restitch_output_net [dict get $chain in_buffer]]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_output_net $inst]
    }
    set head_input [restitch_input_iterm [dict get $chain head]]
    $head_input disconnect
    $head_input connect $previous
  }
  if { $offset != [llength $sequence] } {
    utl::error FLW 1107 "restitch: [llength $sequence] flops for chains of $offset"
  }
}

# Pass cells crossed by the old chains that drive nothing now go, with their output nets, until none is left.
# They go through the resizer's own remove_buffers, one named cell a call, with the parasitics estimated
# first: destroyed by odb in the tree stage's session, a cell left the resizer a stale pin (ORD-2018 in the
# next repair_design). remove_buffers with no name or an unmatched one removes every buffer, so each name is
# checked first and the cell count after each call.
proc restitch_remove_dangling { names } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set removed 0
  set names [lsort -unique $names]
  set changed 1
  while { $changed } {
    set changed 0
    set left {}
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        continue
      }
      set net [restitch_output_net $inst]
      set loads 0
      if { $net != "NULL" } {
        set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
      }
      if { $loads == 0 } {
        if { ![regexp {^[A-Za-z0-9_]+$} $name] || [llength [get_cells $name]] != 1 } {
          utl::error FLW 1110 "restitch: buffer $name can't be named alone to remove_buffers"
        }
        set count [llength [$block getInsts]]
        remove_buffers $name
        if { [llength [$block getInsts]] != $count - 1 || [$block findInst $name] != "NULL" } {
          utl::error FLW 1110 "restitch: remove_buffers $name took [expr { $count - [llength [$block getInsts]] }] cells"
        }
        incr removed
        set changed 1
      } else {
        lappend left $name
      }
    }
    set names $left
  }
  return $removed
}

# The whole stage on one level. sets is a list of {label flop-names first-names} entries: the chains whose
# flops are all in flop-names are restitched together, with the flops in first-names taken first (the
# top's group 1 takes its APB domain first). Writes the report and returns {joins_before joins_after}.
proc restitch { sets expected band_um swap_um report } {
  set ::restitch_crossed {}
  set ::restitch_clock [dict create]
  set ::restitch_clock_joins {}
  set ::restitch_recording 0
  set chains [restitch_trace_all scan_in* scan_out* $expected]
  set all_flops {}
  foreach chain $chains {
    lappend all_flops {*}[dict get $chain flops]
  }
  set arrivals [restitch_arrivals $all_flops]
  set out [open $report w]
  puts $out "Scan chains restitched by clock leaf (flow/common/restitch.tcl): fast-corner clock arrivals as the\
    tree leaves them, lags as capture minus launch."
  set total_before 0
  set total_after 0
  set wire_before 0.0
  set wire_after 0.0
  set lag_lines {}
  set removed 0
  set done [dict create]
  foreach set_entry $sets {
    lassign $set_entry label names first_names
    set members [dict create]
    foreach name $names {
      dict set members $name 1
    }
    set own {}
    foreach chain $chains {
      set inside 0
      foreach inst [dict get $chain flops] {
        incr inside [dict exists $members [$inst getName]]
      }
      if { $inside == 0 } {
        continue
      }
      if { $inside != [llength [dict get $chain flops]] } {
        utl::error FLW 1108 "chain [[dict get $chain in] getName] has flops outside $label"
      }
      lappend own $chain
      dict set done [[dict get $chain in] getName] 1
    }
    if { ![llength $own] } {
      continue
    }
    set flops {}
    foreach chain $own {
      lappend flops {*}[dict get $chain flops]
    }
    set before_joins 0
    foreach chain $own {
      incr before_joins [llength [restitch_joins [dict get $chain flops] $arrivals]]
      set wire_before [expr { $wire_before + [restitch_chain_um $chain] }]
    }
    set start [restitch_inst_um [dict get [lindex $own 0] in_buffer]]
    set first {}
    set rest {}
    foreach inst $flops {
      if { [$inst getName] in $first_names } {
        lappend first $inst
      } else {
        lappend rest $inst
      }
    }
    set sequence {}
    set leaves 0
    set swaps 0
    foreach part [list $first $rest] {
      if { ![llength $part] } {
        continue
      }
      lassign [restitch_order $part $arrivals $start $band_um $swap_um] part_sequence part_leaves part_swaps
      lappend sequence {*}$part_sequence
      incr leaves $part_leaves
      incr swaps $part_swaps
      set start [restitch_inst_um [lindex $part_sequence end]]
    }
    # a chain must not end on a synchronizer's first stage: such a flop swaps with the one before it
    set offset 0
    foreach chain $own {
      incr offset [llength [dict get $chain flops]]
      set last [expr { $offset - 1 }]
      if { [string match *stage1* [[lindex $sequence $last] getName]] } {
        set sequence [lreplace $sequence [expr { $last - 1 }] $last [lindex $sequence $last] [lindex $sequence [expr { $last - 1 }]]]
      }
    }
    restitch_rewire $own $sequence
    set offset 0
    set after_joins 0
    puts $out ""
    puts $out [format "%s: %d flops on %d leaves, %d chains, %d neighbour swaps for the later leaf first" $label \
      [llength $flops] $leaves [llength $own] $swaps]
    puts $out [format "  %-14s %6s %6s %6s %8s %8s %8s" chain flops leaves joins "worst" "mean" "over_0"]
    set ::restitch_recording 1
    foreach chain $own {
      set length [llength [dict get $chain flops]]
      set members [lrange $sequence $offset [expr { $offset + $length - 1 }]]
      incr offset $length
      dict set chain flops $members
      set wire_after [expr { $wire_after + [restitch_chain_um $chain] }]
      set joins [restitch_joins $members $arrivals]
      incr after_joins [llength $joins]
      set lags [lmap join $joins { lindex $join 2 }]
      set chain_leaves [llength [lsort -unique [lmap inst $members { restitch_leaf $inst }]]]
      set over [llength [lmap lag $lags { expr { $lag > 0 ? 1 : [continue] } }]]
      puts $out [format "  %-14s %6d %6d %6d %8.1f %8.1f %8d" [[dict get $chain in] getName] $length $chain_leaves \
        [llength $joins] [expr { [llength $lags] ? [tcl::mathfunc::max {*}$lags] : 0.0 }] \
        [expr { [llength $lags] ? [tcl::mathop::+ 0.0 {*}$lags] / [llength $lags] : 0.0 }] $over]
      foreach join $joins {
        lappend lag_lines [format "  %-14s %-60s %-60s %7.1f" [[dict get $chain in] getName] {*}$join]
      }
    }
    set ::restitch_recording 0
    puts $out [format "  joins between leaves: %d before, %d after" $before_joins $after_joins]
    incr total_before $before_joins
    incr total_after $after_joins
  }
  foreach chain $chains {
    if { ![dict exists $done [[dict get $chain in] getName]] } {
      utl::error FLW 1108 "chain [[dict get $chain in] getName] lies in no restitched set"
    }
  }
  set removed [restitch_remove_dangling $::restitch_crossed]
  estimate_parasitics -placement
  set lags [lmap line $lag_lines { lindex $line end }]
  set positive [llength [lmap lag $lags { expr { $lag > 0 ? 1 : [continue] } }]]
  puts $out ""
  puts $out [format "all: %d chains, %d flops; joins between leaves %d before, %d after, %d of them with capture later\
    than launch; worst lag %.1f ps; scan path %.0f um before, %.0f um after (flop to flop, by location);\
    %d resizer buffers removed from the old scan nets" [llength $chains] [llength $all_flops] $total_before \
    $total_after $positive [expr { [llength $lags] ? [tcl::mathfunc::max {*}$lags] : 0.0 }] $wire_before \
    $wire_after $removed]
  puts $out ""
  puts $out "Joins, capture minus launch at the fast corner (ps):"
  puts $out [format "  %-14s %-60s %-60s %7s" chain launch capture lag]
  foreach line $lag_lines {
    puts $out $line
  }
  foreach join [lsort -unique $::restitch_clock_joins] {
    puts $out [format "  %-14s %-60s %-60s %s, no lag" "" {*}$join]
  }
  close $out
  utl::info FLW 1109 [format "restitch: %d chains, %d flops, joins between leaves %d -> %d (%d with capture later), %d\
    buffers removed; report %s" [llength $chains] [llength $all_flops] $total_before $total_after $positive $removed $report]

  # traced again: every chain port to port, the same flops
  restitch_trace_all scan_in* scan_out* $expected
  list $total_before $total_after
}
