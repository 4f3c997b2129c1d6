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

# Every cell on both rails: the global connection again, since the tree's repair, the fill and the decaps
# add cells after the last one (624,444 supply pins of C4's route were on no net before it). It leaves
# dont_touch cells alone, and the delay-line stages swapped before the tree are dont_touch: a database built
# before the tree stage tied their supplies (C4 has 60 such pins) gets them tied here, as that stage now does.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    foreach supply {VDD VSS} {
        set iterm [$inst findITerm $supply]
        if {$iterm != "NULL" && [$iterm getNet] == "NULL"} {
            $inst setDoNotTouch 0
            $iterm connect [[ord::get_db_block] findNet $supply]
            $inst setDoNotTouch 1
        }
    }
}
source flow/common/supply_check.tcl
utl::info FLW 972 "supply pins: every one on its net"
