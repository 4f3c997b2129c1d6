# The detailed router on a routed database with nothing changed, as the repair stage's route reads one back:
# fill removed, then the router's first passes, with its markers written to PROBE_DIR/drc.rpt. With
# PROBE_RULES_OFF=1 the clock tree's non-default rules are taken off every net first, as the repair stage
# now does. On the routed partition: 40 markers with the rules (all tree nets against VDD or VSS on M2),
# 0 without (runs/closure_c6.rst, section 2).
#   PROBE_ODB=build/partition/results/5_route.odb PROBE_DIR=/tmp/probe PROBE_RULES_OFF=0 PROBE_ITERATIONS=1 \
#   openroad -no_init -no_splash -threads 3 -exit scripts/route_reload_probe.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
if {$::env(PROBE_RULES_OFF)} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] != "NULL"} {
            $net setNonDefaultRule NULL
            incr count
        }
    }
    puts "PROBE rules taken off $count nets"
}
remove_fillers
set_routing_layers -signal M2-M6
file mkdir $::env(PROBE_DIR)
set start [clock seconds]
detailed_route -output_drc $::env(PROBE_DIR)/drc.rpt -droute_end_iter $::env(PROBE_ITERATIONS) -verbose 1
puts "PROBE markers [detailed_route_num_drvs] in [expr {[clock seconds] - $start}] s"
