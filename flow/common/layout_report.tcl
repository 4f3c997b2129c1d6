# Clock arrival at the registers and at the macros' clock pins. With both corners loaded, the late arrival
# is the slow corner's and the early arrival the fast corner's.
proc clock_sink_pins { } {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend registers $pin
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros {*}[macro_clock_pins $inst]
    }
  }
  return [list $registers $macros]
}

# every pin that the macro's Liberty marks as a clock
proc macro_clock_pins { inst } {
  get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"
}

# {min mean max} of the rising clock's arrival in ps, early or late
proc clock_arrival_summary { pins min_max } {
  worst_slack -max
  set times {}
  foreach pin $pins {
    if { [[sta::sta_to_db_pin $pin] getNet] == "NULL" } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if { $path != "NULL" } {
      lappend times [expr { [$path arrival] * 1e12 }]
    }
  }
  if { ![llength $times] } {
    return {}
  }
  list [tcl::mathfunc::min {*}$times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::max {*}$times] [llength $times]
}

proc report_clock_arrivals { file { sides { max slow min fast } } } {
  lassign [clock_sink_pins] registers macros
  set out [open $file w]
  foreach { min_max label } $sides {
    set means {}
    foreach { kind pins } [list registers $registers macros $macros all [concat $registers $macros]] {
      set summary [clock_arrival_summary $pins $min_max]
      if { ![llength $summary] } {
        puts $out [format "%-4s %-9s no clocked pins" $label $kind]
        continue
      }
      lassign $summary least mean most count
      dict set means $kind $mean
      puts $out [format "%-4s %-9s %5d pins  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
        $label $kind $count $least $mean $most [expr { $most - $least }]]
    }
    if { [dict exists $means registers] && [dict exists $means macros] } {
      puts $out [format "%-4s macros ahead of the registers' mean by %.1f ps" $label \
        [expr { [dict get $means registers] - [dict get $means macros] }]]
    }
  }
  close $out
  puts [exec cat $file]
}

# Hold buffers are the resizer's hold* instances and every hold cell. Their share is of the standard-cell
# area without fill, and each macro input counts the hold buffers in a row ahead of it.
proc is_hold_buffer { inst } {
  expr { [string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]] }
}

proc report_hold_buffers { file } {
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]] } {
      continue
    }
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    set cell_area [expr { $cell_area + $area }]
    if { [is_hold_buffer $inst] } {
      incr count
      set hold_area [expr { $hold_area + $area }]
    }
  }

  set inputs 0
  set buffered 0
  set chained 0
  set longest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [[$iterm getNet] getSigType] in {CLOCK POWER GROUND} } {
        continue
      }
      incr inputs
      set length 0
      set net [$iterm getNet]
      while { 1 } {
        set driver [$net getFirstOutput]
        if { $driver == "NULL" || ![is_hold_buffer [$driver getInst]] } {
          break
        }
        incr length
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if { $length } {
        incr buffered
      }
      incr chained $length
      set longest [expr { max($longest, $length) }]
    }
  }

  # each hold buffer by what its chain of hold buffers ends on: a macro input, a scan input, another register
  # input, an output port, or other logic
  set classes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_hold_buffer $inst] || [$inst findITerm Y] == "NULL" } {
      continue
    }
    set kinds {}
    set nets [list [[$inst findITerm Y] getNet]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      if { $net == "NULL" } {
        continue
      }
      if { [llength [$net getBTerms]] } {
        lappend kinds output_port
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set sink [$load getInst]
        if { [is_hold_buffer $sink] } {
          lappend nets [[$sink findITerm Y] getNet]
        } elseif { [[$sink getMaster] isBlock] } {
          lappend kinds macro_input
        } elseif { [[$sink getMaster] isSequential] } {
          lappend kinds [expr { [[$load getMTerm] getName] == "SI" ? "scan_input" : "register_input" }]
        } else {
          lappend kinds logic
        }
      }
    }
    set class other
    foreach kind { macro_input register_input scan_input output_port logic } {
      if { $kind in $kinds } {
        set class $kind
        break
      }
    }
    dict incr classes $class
  }

  set out [open $file w]
  puts $out [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 standard-cell area" \
    $count $hold_area [expr { 100.0 * $hold_area / $cell_area }] $cell_area]
  puts $out "hold buffers by the input their chain ends on: [join [lmap {kind number} $classes {list $kind $number}] {, }]"
  puts $out [format "macro inputs: %d, %d with hold buffers, %d buffers, %.2f a macro input, at most %d in a row" \
    $inputs $buffered $chained [expr { double($chained) / max($inputs, 1) }] $longest]
  close $out
  puts [exec cat $file]
}
