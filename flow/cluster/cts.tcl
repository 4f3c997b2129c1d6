# The stage starts from the constraints as placement wrote them, so the mode's own file is read again.
source $::env(CLUSTER_SDC)

# The platform estimates clock wires at the resistance of the lower layers. The trees are routed on M4
# and above, so their wires are estimated on M5.
set_wire_rc -clock -layer M5

# The partitions' clock pins and the APB root mux's test input leave the group nets, so that each
# group's tree is built over the top's own registers. The clock stage hangs them back on the trees,
# each where its arrival suits it.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tfp_partition"} {
        [$inst findITerm clk] disconnect
        incr detached
    }
}
[[$block findInst u_clock_control/u_apb_root_mux/u_mux] findITerm A1] disconnect
utl::info FLW 940 "clock tree: $detached partition clock pins and the APB root's test input taken off the group nets"

# The tree builder moves a clock mux towards its loads, which would stretch the gated nets between the
# clock control's cells. The clock control stays where placement put it, at the centre of the spine.
foreach inst [$block getInsts] {
    if {[string match u_clock_control/* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
