# run from the project's root:
#   openroad -no_init -no_splash -threads 2 -exit scripts/scan_chain_table.tcl
# SCAN_TABLE_TOP_DB, SCAN_TABLE_PARTITION_DB, SCAN_TABLE_OUT and SCAN_TABLE_FLOPS override the defaults below.
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "FAIL scan chain table: $message"
  exit 1
}

set top_path [setting SCAN_TABLE_TOP_DB build/cluster/results/5_1_grt.odb]
set partition_path [setting SCAN_TABLE_PARTITION_DB build/partition/results/6_final.odb]
set out_path [setting SCAN_TABLE_OUT doc/scan_chains.rst]
set expected_flops [setting SCAN_TABLE_FLOPS 34954]
set partition_chains 19
set partition_count 8

source scripts/chains.tcl
source flow/cluster/groups.tcl

# databases
foreach path [list $top_path $partition_path] {
  if { ![file isfile $path] } {
    fail "missing $path"
  }
}
if { [catch { read_db $top_path } message] } {
  fail "cannot read $top_path: $message"
}
set block [ord::get_db_block]
if { [$block getName] ne "tfp_cluster" } {
  fail "$top_path holds [$block getName], not tfp_cluster"
}
set partition_db [odb::dbDatabase_create]
if { [catch { odb::read_db $partition_db $partition_path } message] || [$partition_db getChip] == "NULL" } {
  fail "cannot read $partition_path"
}
set partition_block [[$partition_db getChip] getBlock]
if { [$partition_block getName] ne "tfp_partition" } {
  fail "$partition_path holds [$partition_block getName], not tfp_partition"
}

proc scan_flop_count { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

# partition chains, traced inside the partition
lassign [chain_lengths $partition_block {}] partition_lengths broken
if { [llength $broken] } {
  fail "partition: [lindex $broken 0]"
}
if { [llength $partition_lengths] != $partition_chains } {
  fail "the partition has [llength $partition_lengths] chains, not $partition_chains"
}

# chains of the whole cluster, through the partition instances
lassign [chain_lengths $block $partition_lengths] lengths broken
if { [llength $broken] } {
  fail "top: [lindex $broken 0]"
}
set chains [llength $lengths]
if { $chains != $partition_count * $partition_chains + 18 } {
  fail "$chains chains at the top"
}

set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tfp_partition" } {
    incr partitions
  }
}
if { $partitions != $partition_count } {
  fail "$partitions partition instances"
}

# stages of one chain, as scan_successor finds them
proc chain_stages { block bit } {
  set stages {}
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  while { 1 } {
    lassign [lindex [scan_successor $net] 0] kind target index
    switch $kind {
      flop {
        lappend stages [list flop [$target getName]]
        set net [[$target findITerm QN] getNet]
      }
      partition {
        lappend stages [list partition [$target getName] $index]
        set net [[$target findITerm "scan_out\[$index\]"] getNet]
      }
      default {
        return $stages
      }
    }
  }
}

# level, group and starting domain of every chain
set group_of [stagger_groups]
set apb_flops {}
foreach name [apb_domain_flops] {
  dict set apb_flops $name 1
}
set rows {}
set top_lengths {}
set top_bits {}
for { set bit 0 } { $bit < $chains } { incr bit } {
  set stages [chain_stages $block $bit]
  set length [lindex $lengths $bit]
  set kinds [lsort -unique [lmap stage $stages { lindex $stage 0 }]]

  if { $kinds eq "partition" && [llength $stages] == 1 } {
    lassign [lindex $stages 0] kind instance index
    if { ![regexp {^u_partition_([0-9]+)$} $instance -> partition] } {
      fail "scan_in\[$bit\] reaches $instance"
    }
    if { $bit != $partition * $partition_chains + $index } {
      fail "scan_in\[$bit\] reaches chain $index of $instance"
    }
    lappend rows [list $bit "partition $partition, chain $index" [expr { $partition / 2 }] $length core]
    continue
  }

  if { $kinds ne "flop" } {
    fail "scan_in\[$bit\] passes both top flops and partitions"
  }
  if { [llength $stages] != $length } {
    fail "scan_in\[$bit\]: [llength $stages] flops walked, $length traced"
  }
  set groups [lsort -unique [lmap stage $stages {
    set name [lindex $stage 1]
    expr { [dict exists $group_of $name] ? [dict get $group_of $name] : "none" }
  }]]
  if { [llength $groups] != 1 || $groups eq "none" } {
    fail "scan_in\[$bit\] spans stagger groups [join $groups {, }]"
  }
  set domain [expr { [dict exists $apb_flops [lindex $stages 0 1]] ? "APB" : "core" }]
  lappend rows [list $bit top $groups $length $domain]
  lappend top_lengths $length
  lappend top_bits $bit
}

# The sum of the lengths must match the scan flops of both levels and the expected count.
set chained [tcl::mathop::+ {*}$lengths]
set top_flops [scan_flop_count $block]
set partition_flops [scan_flop_count $partition_block]
set counted [expr { $top_flops + $partition_count * $partition_flops }]
puts "chains $chains, $chained flops on chains; scan flops $partition_flops a partition, $top_flops at the top,\
  $counted in all"
if { $chained != $counted } {
  fail "$chained flops on chains against $counted scan flops in the databases"
}
if { $chained != $expected_flops } {
  fail "$chained flops on chains against $expected_flops expected"
}

# table
set group_chains {0 0 0 0}
set group_flops {0 0 0 0}
foreach row $rows {
  lassign $row bit level group length
  lset group_chains $group [expr { [lindex $group_chains $group] + 1 }]
  lset group_flops $group [expr { [lindex $group_flops $group] + $length }]
}

proc thousands { value } {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

set lines {}
lappend lines ".. generated by scripts/scan_chain_table.tcl from $top_path and $partition_path"
lappend lines ""
lappend lines "Chaiya-TFP scan chains"
lappend lines "======================"
lappend lines ""
set text [format "%d chains hold the %s scan flops of ``tfp_cluster``." $chains [thousands $chained]]
append text [format " Each partition has %d chains of %s flops, and ``scan_in\[19p+k\]`` and ``scan_out\[19p+k\]``" \
  $partition_chains [join [lsort -unique -integer $partition_lengths] " and "]]
append text " carry chain k of ``u_partition_p``."
append text [format " The top's own %d chains of %d to %d flops take bits %d to %d." \
  [llength $top_lengths] [tcl::mathfunc::min {*}$top_lengths] [tcl::mathfunc::max {*}$top_lengths] \
  [lindex $top_bits end] [lindex $top_bits 0]]
append text " A chain's group is its stagger group in ``shift``, and its ports are driven and strobed at that group's tester times (\"Chaiya-TFP integration notes\", section Scan and the tester)."
append text " The domain is the clock domain of the chain's first flop in ``func``."
set line ""
foreach word [split $text] {
  if { $line ne "" && [string length "$line $word"] > 118 } {
    lappend lines $line
    set line $word
  } else {
    set line [string trimleft "$line $word"]
  }
}
lappend lines $line
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines ""
lappend lines "   * - Group"
lappend lines "     - Chains"
lappend lines "     - Flops"
lappend lines "     - Share of scan flops"
for { set group 0 } { $group < 4 } { incr group } {
  lappend lines "   * - $group"
  lappend lines "     - [lindex $group_chains $group]"
  lappend lines "     - [thousands [lindex $group_flops $group]]"
  lappend lines [format "     - %.1f%%" [expr { 100.0 * [lindex $group_flops $group] / $chained }]]
}
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines ""
lappend lines "   * - ``scan_in`` and ``scan_out`` bit"
lappend lines "     - Level"
lappend lines "     - Group"
lappend lines "     - Flops"
lappend lines "     - Domain"
foreach row $rows {
  lassign $row bit level group length domain
  lappend lines "   * - $bit"
  lappend lines "     - $level"
  lappend lines "     - $group"
  lappend lines "     - $length"
  lappend lines "     - $domain"
}

set stream [open $out_path w]
puts $stream [join $lines "\n"]
close $stream
puts "wrote $out_path"
