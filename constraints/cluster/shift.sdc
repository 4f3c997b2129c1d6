set_units -time ps -capacitance fF

# shift mode runs every register on its stagger group's copy of scan_clk
set_case_analysis 1 [get_ports test_mode]
# same reason, for the scan enable, which selects SI on every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_enable]

# tester clock
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

# Group 0 takes the rising edge of scan_clk, group 1 the rising edge through the delay line, group 2
# the falling edge and group 3 the falling edge through the delay line. Each group's root is the
# output of its mux in the clock control, and the clocks are propagated to it from scan_clk. They are
# combinational, because the timer otherwise also traces each root's source latency through the shift
# gate's enable latch and its delay, which is no clock path and made the late latency 230 ps too long.
create_generated_clock -name scan_clk_group0 -source [get_ports scan_clk] -combinational \
    [get_pins {u_clock_control/g_group\[0\].u_group_mux/u_mux/Y}]
# group 1, see above
create_generated_clock -name scan_clk_group1 -source [get_ports scan_clk] -combinational \
    [get_pins {u_clock_control/g_group\[1\].u_group_mux/u_mux/Y}]
# group 2, see above
create_generated_clock -name scan_clk_group2 -source [get_ports scan_clk] -combinational -invert \
    [get_pins {u_clock_control/g_group\[2\].u_group_mux/u_mux/Y}]
# group 3, see above
create_generated_clock -name scan_clk_group3 -source [get_ports scan_clk] -combinational -invert \
    [get_pins {u_clock_control/g_group\[3\].u_group_mux/u_mux/Y}]
set_clock_uncertainty -setup 120 [get_clocks scan_clk*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk*]
# The tester's clock itself stops at the loads of the group roots, so that below them every register
# sees only its own group's clock and no unstaggered copy of scan_clk. It stops past the roots, not at
# them, where each group clock takes its latency from it.
foreach group {0 1 2 3} {
    set root [get_pins "u_clock_control/g_group\\\[$group\\\].u_group_mux/u_mux/Y"]
    set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
        [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]
}

# The stagger select enables each group's gate through a latch that is open while that group's phase
# is low. It must settle 50 ps before the phase rises and hold 50 ps after it falls, so that no group
# gets a short pulse when scan_enable changes.
set_clock_gating_check -setup 50 -hold 50 [get_cells {u_clock_control/g_shift\[0\].u_gate u_clock_control/g_shift\[1\].u_gate
    u_clock_control/g_shift\[2\].u_gate u_clock_control/g_shift\[3\].u_gate}]

# The ASAP7 scan flop and clock gate keep an unconditional setup and hold check on D and ENA beside
# the conditional ones, and OpenSTA keeps it with SE at 1. Functional paths cross between stagger
# groups and carry nothing in shift, so these data checks are disabled while the SI checks stay timed.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
# same reason, for the functional enable of the clock gates
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports of each stagger group are timed against the group's own clock, at 30% of the period. A scan
# port serves the group of the register it reaches: a partition's chains that of its column, a top
# chain that of its flops. The APB domain shifts with group 1. A port that reaches no register yet
# (chains unstitched) is timed against the tester's clock.
set group_inputs {{desc_valid desc_data[*] time_base[*]} {paddr[*] psel penable pwrite pwdata[*]} {} {verdict_ready}}
set group_outputs {{desc_ready} {prdata[*] pready pslverr} {} {verdict_valid verdict_data[*]}}
set register_group {}
for {set group 0} {$group < 4} {incr group} {
    foreach cell [all_registers -clock scan_clk_group$group -cells] {
        dict set register_group [get_full_name $cell] $group
    }
}
set scan_ports {{} {} {} {} {}}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs all]
    } else {
        set reached [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs all]
    }
    set group 4
    foreach cell $reached {
        if {[dict exists $register_group [get_full_name $cell]]} {
            set group [dict get $register_group [get_full_name $cell]]
        }
    }
    lset scan_ports $group [concat [lindex $scan_ports $group] [list [get_full_name $port]]]
}
for {set group 0} {$group < 5} {incr group} {
    set ports [lindex $scan_ports $group]
    set inputs [concat [lindex $group_inputs $group] [lsearch -all -inline $ports scan_in*]]
    set outputs [concat [lindex $group_outputs $group] [lsearch -all -inline $ports scan_out*]]
    set outside [at_mean_arrival [expr {$group < 4 ? "scan_clk_group$group" : "scan_clk"}]]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 1200 [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 1200 [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

# Every asynchronous reset pin that rst_n and presetn reach is clocked by group 1 in this mode, so the
# resets are timed against that group's clock, as its scan ports are.
set outside [at_mean_arrival scan_clk_group1]
set_input_delay {*}$outside -max 1200 [get_ports {rst_n presetn}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n presetn}]
