source flow/common/scan.tcl

# Each stagger group has chains of its own, since no chain may cross between groups.
source $::env(CLUSTER_FLOW)/groups.tcl
set block [ord::get_db_block]
set group_of [stagger_groups]

# top chains start at the scan inputs that nothing reads yet
set top_inputs {}
set top_outputs {}
foreach in_term [scan_ports scan_in*] out_term [scan_ports scan_out*] {
    if {[$in_term getNet] == "NULL" || [llength [[$in_term getNet] getITerms]] == 0} {
        lappend top_inputs $in_term
        lappend top_outputs $out_term
    }
}
set group_chains [top_chain_groups $group_of [llength $top_inputs]]

# Top chains, a serpentine over bands of ten rows within each group. In group 1 the APB domain's flops
# come first, so that exactly one chain passes from the APB domain into the core.
set apb_flops [apb_domain_flops]
set band [ord::microns_to_dbu 2.7]
for {set group 0} {$group < 4} {incr group} {
    set flops {}
    dict for {name flop_group} $group_of {
        if {$flop_group != $group} {
            continue
        }
        set inst [$block findInst $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set domain [expr {$name in $apb_flops ? 0 : 1}]
        lappend flops [list $domain $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
    set chains [lsearch -all $group_chains $group]
    set count [llength $chains]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $chains $k]
        # SDFH has only QN, so a chain of odd length inverts. The cuts fall on even counts, so that every
        # chain but perhaps a group's last has an even length.
        set first [expr {2 * ($k * $total / $count / 2)}]
        set last [expr {$k == $count - 1 ? $total - 1 : 2 * (($k + 1) * $total / $count / 2) - 1}]
        set members [lrange $flops $first $last]
        # a chain must not end on a synchronizer's first stage, so such a flop swaps with the one before
        if {[string match *stage1* [[lindex $members end 3] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        set in_term [lindex $top_inputs $chain]
        set previous [$in_term getNet]
        if {$previous == "NULL"} {
            set previous [odb::dbNet_create $block [$in_term getName]]
            $in_term connect $previous
        }
        foreach flop $members {
            set si [[lindex $flop 3] findITerm SI]
            if {[$si getNet] != "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [scan_output_net [lindex $flop 3]]
        }
        set out_term [lindex $top_outputs $chain]
        set old [$out_term getNet]
        $out_term disconnect
        if {$old != "NULL"} {
            remove_tie_net $old
        }
        # an odd chain ends on an inverter, so that scan_out follows scan_in without inversion
        if {[llength $members] % 2} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_out_inverter_$chain]
            lassign [[lindex $members end 3] getLocation] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            set inverted [odb::dbNet_create $block scan_out_inverted_$chain]
            [$inverter findITerm A] connect $previous
            [$inverter findITerm Y] connect $inverted
            set previous $inverted
        }
        $out_term connect $previous
        set apb_count [llength [lsearch -all -index 0 $members 0]]
        utl::info FLW 922 "group $group chain [$in_term getName]: [llength $members] flops, $apb_count of the APB domain"
    }
}

set unassigned 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $group_of [$inst getName]]} {
        utl::warn FLW 923 "[$inst getName] is reached by no stagger group"
        incr unassigned
    }
}
if {$unassigned} {
    utl::error FLW 924 "$unassigned scan flops are outside every stagger group"
}
check_chain_lengths $top_inputs

# The stock port buffering ran before the chains were stitched and skipped the ports under case
# analysis, so every signal port that still meets logic directly gets a buffer beside its pin. The
# clocks take theirs from the clock structure.
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net == "NULL" || [$term getSigType] ne "SIGNAL" || [$term getName] in {clk pclk scan_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_master port_buffer_$buffered]
    set port_net [odb::dbNet_create $block port_net_$buffered]
    $term disconnect
    $term connect $port_net
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    set pin [[lindex [$term getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
global_connect
utl::info FLW 925 "$buffered ports buffered after stitching"

# The scan enable reaches every scan flop and clock gate, and test_mode every test mux, but functional
# mode holds both by case analysis, so repair_design would leave them single unbuffered nets. They are
# buffered here with the case analysis lifted.
unset_case_analysis [get_ports {scan_enable test_mode}]
# The long nets from the west and south pins to the spine came out of the route longer than placement
# estimated (0.361 ns of slew against 0.32), so they are repaired here with a third of the limit spare.
estimate_parasitics -placement
repair_design -slew_margin 33 -cap_margin 20
set_case_analysis 0 [get_ports {scan_enable test_mode}]
