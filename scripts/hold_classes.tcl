# Hold cells of a top database by path class (flow/cluster/hold_classes.tcl), and the top scan paths that
# join flops on different clock leaves. HOLD_ODB is the database; HOLD_BEFORE_ODB, if given, is an earlier
# database of the same build, and the cells new since then are counted on their own line too.
# Run: HOLD_ODB=... [HOLD_BEFORE_ODB=...] openroad -no_init -exit scripts/hold_classes.tcl
source flow/cluster/hold_classes.tcl
if { ![info exists ::env(HOLD_ODB)] || ![file exists $::env(HOLD_ODB)] } {
    puts "ERROR: HOLD_ODB names no database"
    exit 1
}
set before {}
if { [info exists ::env(HOLD_BEFORE_ODB)] } {
    if { ![file exists $::env(HOLD_BEFORE_ODB)] } {
        puts "ERROR: HOLD_BEFORE_ODB $::env(HOLD_BEFORE_ODB) does not exist"
        exit 1
    }
    # read into a database of its own: clearing the session's database and reading it again crashed
    # OpenROAD (signal 11 in the marker table's clear) on the release build's databases
    set before_db [odb::dbDatabase_create]
    odb::read_db $before_db $::env(HOLD_BEFORE_ODB)
    set before [hold_cell_names [[$before_db getChip] getBlock]]
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if { $block == "NULL" } {
    puts "ERROR: $::env(HOLD_ODB) holds no design"
    exit 1
}
set names [hold_cell_names $block]
puts "HOLD all [hold_class_line $block $names]"
if { [info exists ::env(HOLD_BEFORE_ODB)] } {
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set new [lmap name $names {expr { [dict exists $known $name] ? [continue] : $name }}]
    puts "HOLD new [hold_class_line $block $new]"
}
puts "SI [si_leaf_line $block]"
