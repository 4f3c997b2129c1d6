# A port whose net carries another name is driven from inside in the written netlist. Each port's net
# takes the port's name back, by a swap of the two names, as in the partition's last stage.
set block [ord::get_db_block]
set renamed 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    set name [$term getName]
    if {$net == "NULL" || [$net getName] eq $name} {
        continue
    }
    set port_net_name [$net getName]
    set inner [$block findNet $name]
    if {$inner != "NULL"} {
        $inner rename "${port_net_name}_swap"
    }
    $net rename $name
    if {$inner != "NULL"} {
        $inner rename $port_net_name
    }
    incr renamed
}
utl::info FLW 971 "$renamed port nets take their port's name"

# The platform gives M8 and M9 no resistance, so the final report's drop analysis stops (PSM-0021) on
# the top's grid. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every cell that a script added or swapped on both rails, and each rail in one piece
source flow/common/supply_check.tcl
utl::info FLW 972 "supply pins: every one on its net"
