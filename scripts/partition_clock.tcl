# The partition's clock at its macros against its registers, on the routed netlist and the view's parasitics of
# one corner, one corner a session (the other corner's libraries are not loaded):
#   PCLK_CORNER=slow|fast PCLK_NETLIST=.../6_final.v PCLK_SPEF=.../tfp_partition_slow.spef FLOW_HOME=... \
#     sta -exit scripts/partition_clock.tcl
# PCLK_SWAPS, if set, gives cells another master first (a trial of threshold swaps).
# It prints, in ps, the registers' and each macro clock pin's early and late arrival, the lead of the macros'
# late arrival against the registers' early one and of the means, the worst hold slack at each macro's inputs
# with that path's launch and capture clock arrival, and the worst setup slack into and out of the macros.
# Any missing input stops it with a FAIL line and exit 2.
proc stop { message } {
  puts "FAIL partition clock report could not run: $message"
  exit 2
}
foreach name { PCLK_CORNER PCLK_NETLIST PCLK_SPEF FLOW_HOME } {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
set corner $::env(PCLK_CORNER)
if { $corner ni { slow fast } } {
  stop "no corner $corner"
}
foreach name { PCLK_NETLIST PCLK_SPEF } {
  if { ![file isfile $::env($name)] } {
    stop "missing $::env($name)"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get { slow SS fast FF } $corner]
foreach vt { LVT RVT SLVT } {
  foreach { kind release } { AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz } {
    set library $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
    if { ![file isfile $library] } {
      stop "missing $library"
    }
    read_liberty $library
  }
}
set macro_masters { fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 }
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(PCLK_NETLIST)
link_design tfp_partition
read_spef $::env(PCLK_SPEF)
# cells to give another master of the same footprint before timing, as "instance master ..." (a trial of a
# threshold swap, which changes no wire)
if { [info exists ::env(PCLK_SWAPS)] } {
  foreach { instance master } $::env(PCLK_SWAPS) {
    replace_cell [get_cells $instance] [get_lib_cells */$master]
    puts "$corner swap: $instance to $master"
  }
}
set ::clock_tree_built 1
source constraints/partition/func.sdc
set_propagated_clock [all_clocks]
# arrivals are read after a full timing update
worst_slack -max
worst_slack -min

proc ps { seconds } {
  format %.1f [expr { $seconds * 1e12 }]
}

# rising clock arrival at a clock pin, early or late
proc arrival { pin min_max } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if { $path == "NULL" } {
    return ""
  }
  expr { [$path arrival] * 1e12 }
}

proc summary { times } {
  list [tcl::mathfunc::min {*}$times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [tcl::mathfunc::max {*}$times]
}

set macro_cells [get_cells -filter "ref_name =~ fake*" *]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [lsearch -exact $macro_masters [get_property [get_cells -of_objects $pin] ref_name]] < 0 } {
    lappend registers $pin
  }
}
if { [llength $registers] == 0 || [llength $macro_cells] == 0 } {
  stop "[llength $registers] registers and [llength $macro_cells] macros"
}

foreach min_max { min max } {
  set times {}
  foreach pin $registers {
    set time [arrival $pin $min_max]
    if { $time != "" } {
      lappend times $time
    }
  }
  set register($min_max) [summary $times]
  puts [format "%s registers %4d pins  %-5s min %6.1f mean %6.1f max %6.1f" $corner [llength $times] \
    [dict get { min early max late } $min_max] {*}$register($min_max)]
}

set macro_late {}
set macro_early {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    set early [arrival $pin min]
    set late [arrival $pin max]
    if { $early == "" || $late == "" } {
      stop "no clock at [get_full_name $pin]"
    }
    lappend macro_early $early
    lappend macro_late $late
    puts [format "%s macro %-48s early %6.1f late %6.1f" $corner [get_full_name $pin] $early $late]
  }
}
lassign [summary $macro_early] early_min early_mean early_max
lassign [summary $macro_late] late_min late_mean late_max
puts [format "%s macros %d pins  early min %6.1f mean %6.1f max %6.1f  late min %6.1f mean %6.1f max %6.1f" $corner \
  [llength $macro_late] $early_min $early_mean $early_max $late_min $late_mean $late_max]
puts [format "%s lead: registers' earliest against the macros' latest %.1f ps, late means %.1f ps, early means %.1f ps" \
  $corner [expr { [lindex $register(min) 0] - $late_max }] [expr { [lindex $register(max) 1] - $late_mean }] \
  [expr { [lindex $register(min) 1] - $early_mean }]]

# worst hold slack at each macro's data inputs, with the launch and capture clock network delay of that path,
# and the number of macro inputs under 10 ps of slack, the flow's repair margin
set inputs [get_pins -of_objects $macro_cells -filter "direction==input && is_clock==0"]
set ends [sta::find_timing_paths -to $inputs -path_delay min -group_path_count [llength $inputs] \
  -endpoint_path_count 1 -sort_by_slack]
set under 0
set worst [dict create]
foreach end $ends {
  set pin [[$end vertex] pin]
  if { [$end slack] < 10e-12 } {
    incr under
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if { ![dict exists $worst $cell] || [$end slack] < [lindex [dict get $worst $cell] 0] } {
    dict set worst $cell [list [$end slack] [get_full_name $pin]]
  }
}
foreach cell [lsort [dict keys $worst]] {
  lassign [dict get $worst $cell] slack pin
  sta::redirect_string_begin
  report_checks -path_delay min -to [get_pins $pin] -format full -digits 1
  set report [sta::redirect_string_end]
  set delays [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $report]
  if { [llength $delays] != 4 } {
    puts $report
    stop "no clock network delays in the hold path to $pin"
  }
  puts [format "%s hold %-28s slack %6.1f at %-44s launch clock %6.1f capture clock %6.1f lead %6.1f" $corner $cell \
    [ps $slack] $pin [lindex $delays 1] [lindex $delays 3] [expr { [lindex $delays 1] - [lindex $delays 3] }]]
}
puts "$corner hold: $under macro inputs under 10 ps of slack, of [llength $inputs] ([llength $ends] constrained)"

# worst setup into and out of the macros, from the path reports
foreach { label option pins } [list into -to [get_pins -of_objects $macro_cells -filter "direction==input && is_clock==0"] \
  from -from [get_pins -of_objects $macro_cells -filter "is_clock==1"]] {
  sta::redirect_string_begin
  report_checks -path_delay max $option $pins -format end -digits 1
  set report [sta::redirect_string_end]
  if { ![regexp {\n(\S+)(?: \([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> endpoint slack] } {
    puts $report
    stop "no setup path $label the macros"
  }
  puts [format "%s setup %s the macros: slack %6.1f at %s" $corner $label $slack $endpoint]
}
