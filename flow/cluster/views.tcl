# Abstract and timing view of the placed partition, one corner a session: with several corners
# loaded, every view gets the slow corner's clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS fast FF typ TT} $corner]
set views $::env(CLUSTER_BUILD)/views

foreach vt {LVT RVT SLVT} {
    foreach {kind release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $::env(CLUSTER_PLATFORM)/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $::env(CLUSTER_PLATFORM)/lib/NLDM/$macro.lib
}
read_db $::env(PARTITION_ODB)

# The partition's SDC is read with two kinds of command left out. write_timing_model counts a port's
# driving cell into every arc, which would credit the top with 25 ps of hold. And the views serve every
# mode at the top, so the case analysis that holds the scan enable is dropped and the model keeps the
# scan arcs beside the functional ones.
foreach command {set_driving_cell set_case_analysis} {
    rename $command ::view_$command
    proc $command {args} {}
}
read_sdc $::env(PARTITION_SDC)
foreach command {set_driving_cell set_case_analysis} {
    rename $command {}
    rename ::view_$command $command
}

source $::env(CLUSTER_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# The model includes the partition's own clock tree, where it has one, as insertion delay.
set_propagated_clock [all_clocks]

write_timing_model -library_name tfp_partition_$corner -cell_name tfp_partition $views/tfp_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tfp_partition.lef
}
