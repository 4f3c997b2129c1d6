# The platform estimates clock wires at the resistance of the lower layers. The tree is routed on M4 to M6,
# so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# The macros' clock pins leave the clock net, so the tree is built over the registers alone. The clock
# stage hangs them back on the tree ahead of the registers.
set detached 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        $iterm disconnect
        incr detached
      }
    }
  }
}
utl::info FLW 940 "clock tree: $detached macro clock pins taken off the clock net"
