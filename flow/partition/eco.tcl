# The port buffers of flow/common/ports.tcl give a port a new net and leave the port's own name on the
# net behind the buffer, and write_verilog then drives the port from inside. Each port's net takes the
# port's name back, by a swap of the two names.
set block [ord::get_db_block]
set renamed 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set name [$term getName]
  if { $net == "NULL" || [$net getName] == $name } {
    continue
  }
  set port_net_name [$net getName]
  set inner [$block findNet $name]
  if { $inner != "NULL" } {
    $inner rename "${port_net_name}_swap"
  }
  $net rename $name
  if { $inner != "NULL" } {
    $inner rename $port_net_name
  }
  incr renamed
}
utl::info FLW 971 "$renamed port nets take their port's name"

# The macro branch's flavours (the clock lead) and the setup swaps are chosen in a session of its own, from a copy of the database. Extraction here would drop
# the router's patches from the DEF that this stage writes next, and so from the GDS.
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash flow/partition/eco_swaps.tcl \
  > $::env(LOG_DIR)/6_eco_swaps.log 2>@1
set swaps [open $::env(RESULTS_DIR)/6_eco_swaps.txt]
utl::info FLW 979 [gets $swaps]
utl::info FLW 970 [gets $swaps]
while { [gets $swaps line] >= 0 } {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $swaps
