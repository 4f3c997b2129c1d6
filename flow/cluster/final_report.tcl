source flow/common/summary.tcl
source flow/common/layout_report.tcl
set reports $::env(REPORTS_DIR)

# The stock report reads the parasitics once, after which fast-corner hold differs from sign-off's by a
# few ps, so each corner reads them again.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# figures of the routed top
report_clock_arrivals $reports/6_clock.rpt
report_hold_buffers $reports/6_hold.rpt
report_cells $reports/6_cells.rpt
report_slack $reports/6_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/6_hold_paths.rpt
# Arrivals by group, flat: the top's core registers and each partition's pins with its own register
# insertion delay (min and max from the partition's clock report) added
source $::env(CLUSTER_FLOW)/groups.tcl
lassign $::env(CLUSTER_PARTITION_INSERTION_PS) inside_slow_min inside_slow_max inside_fast_min inside_fast_max
set group_of [stagger_groups]
set apb [apb_domain_flops]
set out [open $reports/6_clock_groups.rpt w]
foreach {side corner inside_min inside_max} [list max slow $inside_slow_min $inside_slow_max min fast $inside_fast_min $inside_fast_max] {
    set flat {}
    for {set group 0} {$group < 4} {incr group} {
        set registers {}
        dict for {name register_group} $group_of {
            if {$register_group == $group && $name ni $apb} {
                lappend registers [get_pins $name/CLK]
            }
        }
        set pins [list [get_pins u_partition_[expr {2 * $group}]/clk] [get_pins u_partition_[expr {2 * $group + 1}]/clk]]
        lassign [clock_arrival_summary $pins $side] pin_min pin_mean pin_max
        lappend flat [expr {$pin_min + $inside_min}] [expr {$pin_max + $inside_max}]
        set line [format "%s group %d: partition pins %.1f to %.1f ps, their registers %.1f to %.1f" $corner $group \
            $pin_min $pin_max [expr {$pin_min + $inside_min}] [expr {$pin_max + $inside_max}]]
        if {[llength $registers]} {
            lassign [clock_arrival_summary $registers $side] least mean most
            lappend flat $least $most
            append line [format ", top registers %.1f to %.1f, mean %.1f" $least $most $mean]
        }
        puts $out $line
    }
    puts $out [format "%s flat: insertion %.1f to %.1f ps, skew %.1f ps" $corner [tcl::mathfunc::min {*}$flat] \
        [tcl::mathfunc::max {*}$flat] [expr {[tcl::mathfunc::max {*}$flat] - [tcl::mathfunc::min {*}$flat]}]]
}
close $out
puts [exec cat $reports/6_clock_groups.rpt]
source $::env(CLUSTER_FLOW)/clock_structure.tcl
report_clock_structure $reports/6_clock_structure.rpt

set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/5_route_drc.rpt]]]
utl::info FLW 960 "detailed route: $markers markers"

# routed picture
gui::show "set ::image_file $reports/routed.png; set ::image_height 560; source flow/common/routed_image.tcl" false
