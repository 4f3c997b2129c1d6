# Synthesis maps every register to DFFHQN, which has no scan input. Each one is replaced by the SDFH of the
# same drive and threshold, keeping its name and nets, and its SE pin goes to the scan enable port.
proc scan_replace { enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
  }

  set plain {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
      lappend plain "[$inst getName] ($master_name)"
    }
  }
  if { [llength $plain] } {
    utl::error FLW 901 "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  utl::info FLW 902 "scan_replace: $replaced registers are now scan flops"
}

# Chains by location: the scan flops are taken in a serpentine over bands of rows and cut into as many chains
# of equal length as there are scan inputs. SDFH has only QN, so every stage inverts.
proc scan_stitch { in_pattern out_pattern band_um } {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_um]

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      set row [expr { $y / $band }]
      set key [expr { $row % 2 ? -$x : $x }]
      lappend flops [list $row $key [$inst getName] $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set inputs [scan_ports $in_pattern]
  set outputs [scan_ports $out_pattern]
  set chains [llength $inputs]
  if { $chains == 0 || $chains != [llength $outputs] } {
    utl::error FLW 903 "scan ports: [llength $inputs] inputs and [llength $outputs] outputs"
  }

  set total [llength $flops]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $total / $chains }]
    set last [expr { ($chain + 1) * $total / $chains - 1 }]

    set in_term [lindex $inputs $chain]
    set previous [$in_term getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $previous
    }
    foreach flop [lrange $flops $first $last] {
      set inst [lindex $flop 3]
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous
      set previous [scan_output_net $inst]
    }

    set out_term [lindex $outputs $chain]
    set old [$out_term getNet]
    $out_term disconnect
    if { $old != "NULL" } {
      remove_tie_net $old
    }
    $out_term connect $previous
    utl::info FLW 904 "chain $chain: [expr { $last - $first + 1 }] flops, [$in_term getName] to [$out_term getName]"
  }
}

proc scan_ports { pattern } {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if { [string match $pattern $name] } {
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list [expr { [info exists bit] ? $bit : 0 }] $term]
      unset -nocomplain bit
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# a flop whose QN drives nothing gets a net of its own
proc scan_output_net { inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# The RTL drives scan_out low, so the port's old net is a tie cell's, which goes once nothing else reads it.
proc remove_tie_net { net } {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
