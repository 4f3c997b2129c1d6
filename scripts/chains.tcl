# chain tracing through SI pins, buffers and inverters, and through partition instances
proc bus_index { name } {
  if { ![regexp {\[([0-9]+)\]$} $name -> index] } {
    return -1
  }
  return $index
}

proc scan_successor { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    foreach term [$current getBTerms] {
      if { [string match scan_out* [$term getName]] && [$term getIoType] == "OUTPUT" } {
        lappend found [list port [bus_index [$term getName]]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { $master == "tfp_partition" && [string match scan_in* $pin] } {
        lappend found [list partition $inst [bus_index $pin]]
      } elseif { [regexp {^(BUF|HB|INV)} $master] && $pin == "A" } {
        set out [[$inst findITerm Y] getNet]
        if { $out != "NULL" } {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# length of the chain from one scan input, with the lengths of partition chains given by index
proc chain_length { block input partition_lengths } {
  set net [[$block findBTerm $input] getNet]
  if { $net == "NULL" } {
    return [list -1 "$input is unconnected"]
  }
  set length 0
  while { 1 } {
    set found [scan_successor $net]
    if { [llength $found] != 1 } {
      return [list -1 "$input splits or stops after $length flops"]
    }
    lassign [lindex $found 0] kind target index
    switch $kind {
      port {
        if { $target != [bus_index $input] } {
          return [list -1 "$input ends at scan_out\[$target\]"]
        }
        return [list $length ""]
      }
      flop {
        incr length
        set net [[$target findITerm QN] getNet]
      }
      partition {
        incr length [lindex $partition_lengths $index]
        set net [[$target findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if { $net == "NULL" } {
      return [list -1 "$input reaches an unconnected output after $length flops"]
    }
  }
}

proc chain_lengths { block partition_lengths } {
  set inputs {}
  foreach term [$block getBTerms] {
    if { [string match scan_in* [$term getName]] } {
      lappend inputs [list [bus_index [$term getName]] [$term getName]]
    }
  }
  set lengths {}
  set broken {}
  foreach entry [lsort -integer -index 0 $inputs] {
    lassign [chain_length $block [lindex $entry 1] $partition_lengths] length problem
    lappend lengths $length
    if { $problem != "" } {
      lappend broken $problem
    }
  }
  return [list $lengths $broken]
}
