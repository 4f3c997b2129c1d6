# run from the project's root, one mode and corner a session:
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... FLAT_PARTITION_NETLIST=... \
#     FLAT_PARTITION_SPEF=... FLAT_REPORTS=build/flat sta -exit scripts/flat_timing.tcl
set failures 0

proc result { name ok detail } {
  global failures
  if { !$ok } {
    incr failures
  }
  puts "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
}

proc stop { message } {
  puts "FAIL flat timing could not run: $message"
  exit 2
}

foreach name { FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_REPORTS FLOW_HOME } {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
foreach name { FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF } {
  if { ![file isfile $::env($name)] } {
    stop "missing $::env($name)"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc constraints/cluster/$mode.sdc
if { ![file isfile $sdc] || $corner ni { slow typ fast } } {
  stop "no mode $mode or corner $corner"
}
set label ${mode}_$corner

# libraries of the corner, as the platform lists them, and the macros' typical views
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get { slow SS typ TT fast FF } $corner]
foreach vt { LVT RVT SLVT } {
  foreach { kind release } { AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz } {
    set library $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
    if { ![file isfile $library] } {
      stop "missing $library"
    }
    read_liberty $library
  }
}
foreach macro { fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 } {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both netlists, and each partition instance's parasitics under its own path
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tfp_cluster
set partitions [get_cells -filter "ref_name == tfp_partition" *]
if { [llength $partitions] != 8 } {
  stop "[llength $partitions] partition instances"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# Every driver with loads must have its parasitics. Drivers that load nothing, such as the tree's dummy
# loads, are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set driver ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line] || $line == "" } {
    set driver ""
  } elseif { [regexp {^ (\S.*)$} $line -> name] } {
    set driver $name
  } elseif { [regexp {^  \S} $line] } {
    if { $driver != "" } {
      lappend missing $driver
      set driver ""
    }
  } else {
    stop "unread line of the parasitics report: $line"
  }
}
result parasitics_$label [expr { [llength $missing] == 0 }] \
  "[llength $missing] drivers with loads lack parasitics [lrange $missing 0 3]"

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The shift constraints stop the tester's clock at the loads of each group root. Where such a load is a
# partition's clk pin, it is a hierarchical pin once the partitions are read as netlists, and set_sense
# ignores it (STA-0418), so the stop is set on the partition's own first clock cells instead.
if { $mode == "shift" } {
  set inner_stops 0
  for { set group 0 } { $group < 4 } { incr group } {
    set root [get_pins "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux/Y"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"] {
      if { [$pin is_hierarchical] } {
        set inside [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
        set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] $inside
        incr inner_stops [llength $inside]
      }
    }
  }
  puts "scan_clk stopped at $inner_stops clock pins inside partitions"
}
# The partitions' macros have only a typical view, which their own constraints derate by 10%. The top's
# constraints hold no macro, so the same derate is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells { */fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64 }]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells { */fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64 }]

# The tester's clock at the shift gates and the test multiplexers, past its last buffer and, for groups
# 2 and 3, past the inverting NOR. The clock checks hold it to 60 ps at the typical corner.
if { $mode == "shift" } {
  set net [get_nets scan_clk]
  while { 1 } {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if { [llength $loads] != 1 || ![string match BUF* [get_property [get_cells -of_objects $loads] ref_name]] } {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
  }
  lappend loads {*}[get_pins -of_objects [get_nets -of_objects [get_pins u_clock_control/u_scan_inverter/Y]] -filter "direction == input"]
  set worst 0.0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    puts [format "scan_clk slew %-44s %6.1f ps" [get_full_name $pin] $slew]
    set worst [expr { max($worst, $slew) }]
  }
  if { $corner == "typ" } {
    result scan_clk_slew_$corner [expr { $worst <= 60.0 }] [format "%.1f ps at most over %d pins, limit 60 ps" $worst [llength $loads]]
  } else {
    puts [format "scan_clk slew at %s: %.1f ps at most over %d pins" $corner $worst [llength $loads]]
  }
}

# setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
result setup_$label [expr { $setup >= 0 }] [format "WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
result hold_$label [expr { $hold >= 0 }] [format "WNS %.1f ps, TNS %.1f ps" $hold $hold_total]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(FLAT_REPORTS)/setup_$label.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(FLAT_REPORTS)/hold_$label.rpt

# Worst setup and hold slack by path class: from the top's registers into a partition's (dispatch), from
# a partition's into the top's (results into the reorder buffer), inside the top, and inside a partition
# (any partition, its own registers and macros). Ports are left out of the classes; the totals above hold
# them. A class with no timed path prints "none".
set top_registers {}
set partition_registers {}
foreach cell [all_registers -cells] {
  if { [string match u_partition_* [get_full_name $cell]] } {
    lappend partition_registers $cell
  } else {
    lappend top_registers $cell
  }
}
proc class_slack { from to min_max } {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay $min_max -group_path_count 1] {
    set slack [get_property $path slack]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "none" : [format %.1f $worst] }]
}
set classes [list top_to_partition $top_registers $partition_registers partition_to_top $partition_registers $top_registers \
  inside_top $top_registers $top_registers]
foreach { class from to } $classes {
  puts [format "CLASS %s %-18s setup %8s ps  hold %8s ps" $label $class [class_slack $from $to max] [class_slack $from $to min]]
}
# Inside a partition, each copy apart, since paths from one copy into another are the top's.
set setup_inside ""
set hold_inside ""
foreach partition $partitions {
  set own [lsearch -all -inline -glob [lmap cell $partition_registers { get_full_name $cell }] [get_full_name $partition]/*]
  set own [get_cells $own]
  foreach { min_max name } { max setup_inside min hold_inside } {
    set slack [class_slack $own $own $min_max]
    if { $slack ne "none" && ([set $name] eq "" || $slack < [set $name]) } {
      set $name $slack
    }
  }
}
puts [format "CLASS %s %-18s setup %8s ps  hold %8s ps" $label inside_partition \
  [expr { $setup_inside eq "" ? "none" : $setup_inside }] [expr { $hold_inside eq "" ? "none" : $hold_inside }]]

# core clock insertion and skew over the registers and macros of every partition and of the top
if { $mode == "func" } {
  set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    lappend sinks {*}[get_pins -of_objects $macro -filter "is_clock==1"]
  }
  # Late arrival of core_clk's rising edge at each sink, from the path tags. all_registers also returns
  # the APB registers behind the test clock mux, which core_clk reaches only with test_mode at 1.
  set arrivals {}
  set elsewhere 0
  foreach pin $sinks {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] && $clock == "core_clk" } {
        set time [expr { [$path arrival] * 1e12 }]
        set latest [expr { $latest == "" ? $time : max($latest, $time) }]
      }
    }
    $paths finish
    if { $latest == "" } {
      incr elsewhere
      continue
    }
    lappend arrivals [list $latest [get_full_name $pin]]
  }
  if { [llength $arrivals] == 0 } {
    stop "core_clk reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set inside [llength [lsearch -all -glob [lmap entry $arrivals { lindex $entry 1 }] u_partition_*]]
  result insertion_$corner [expr { $latest <= 595.0 }] \
    [format "%.1f ps at %s, limit 595 ps, over %d sinks (%d inside partitions, %d on other clocks left out)" \
      $latest $latest_pin [llength $arrivals] $inside $elsewhere]
  result skew_$corner [expr { $latest - $earliest <= 100.0 }] \
    [format "%.1f ps, from %.1f ps at %s, limit 100 ps" [expr { $latest - $earliest }] $earliest $earliest_pin]
  # A rebuild of the top is judged at the tree stage against a tighter figure (FLAT_SKEW_STOP_PS), since
  # C5's skew grew from 81.0 ps there to 96.4 ps routed at SS.
  if { [info exists ::env(FLAT_SKEW_STOP_PS)] && $::env(FLAT_SKEW_STOP_PS) ne "" } {
    result skew_stop_$corner [expr { $latest - $earliest <= $::env(FLAT_SKEW_STOP_PS) }] \
      [format "%.1f ps, from %s to %s, stop above %s ps" [expr { $latest - $earliest }] $earliest_pin $latest_pin \
        $::env(FLAT_SKEW_STOP_PS)]
  }
}

exit [expr { $failures > 0 }]
