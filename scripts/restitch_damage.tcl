# The restitch stage (flow/common/restitch.tcl) on a damaged copy of the partition's tree-stage database, one
# damage a session (DAMAGE): the stage must stop with its own error for each. It writes no database.
#   chain  one flop's SI taken off its chain, so the chain can't be traced port to port (FLW-1103)
#   flops  one flop bypassed, its neighbours joined, so the flops traced differ from the scan flops (FLW-1105)
#   port   one scan input's port buffer removed, its net joined to the port (FLW-1102)
# Exits 0 when the stage stopped with the expected error, 1 when it did not. Run by
# 'make partition-restitch-damage'.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_0_tree.odb 3_place.sdc
source flow/common/scan.tcl
source flow/common/restitch.tcl
set block [ord::get_db_block]
set damage $::env(DAMAGE)
set expected [dict get {chain FLW-1103 flops FLW-1105 port FLW-1102} $damage]

# chain 3 as it stands, traced before the damage
set scan_flops {}
foreach inst [$block getInsts] {
  if { [restitch_flop_p $inst] } {
    lappend scan_flops [$inst getName]
  }
}
set chain [lindex [restitch_trace_all scan_in* scan_out* $scan_flops] 3]
set flops [dict get $chain flops]
switch $damage {
  chain {
    set victim [lindex $flops 100]
    [$victim findITerm SI] disconnect
    set what "SI of [$victim getName], flop 100 of [[dict get $chain in] getName], disconnected"
  }
  flops {
    set victim [lindex $flops 100]
    set next [lindex $flops 101]
    [$victim findITerm SI] disconnect
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[[lindex $flops 99] findITerm QN] getNet]
    set what "[$victim getName], flop 100 of [[dict get $chain in] getName], bypassed"
  }
  port {
    set term [dict get $chain in]
    set buffer [dict get $chain in_buffer]
    set inner [restitch_output_net $buffer]
    set loads [lmap iterm [$inner getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    set port_net [$term getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    set buffer_name [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    set what "$buffer_name on [$term getName] removed"
  }
  default {
    utl::error FLW 1131 "unknown damage $damage"
  }
}
puts "damage $damage: $what"
if { [catch { restitch [list [list partition $scan_flops {}]] $scan_flops 14.0 5.0 /dev/null } message] } {
  puts "restitch stopped: $message"
  if { [string match "*$expected*" $message] } {
    puts "DAMAGE $damage: the stage stopped with $expected, as it must"
    exit 0
  }
  puts "DAMAGE $damage: the stage stopped, but not with $expected"
  exit 1
}
puts "DAMAGE $damage: the stage did not stop"
exit 1
