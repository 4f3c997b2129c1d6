set_units -time ps -capacitance fF

# shift mode runs every register on its stagger group's copy of scan_clk
set_case_analysis 1 [get_ports test_mode]
# same reason, for the scan enable, which selects SI on every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_enable]
# The tester holds both resets inactive from the first shift edge of a load to the last of its unload,
# so they are static in this mode. Reset paths are timed in func and capture.
set_case_analysis 1 [get_ports rst_n]
# same reason, for the APB reset
set_case_analysis 1 [get_ports presetn]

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

# Groups 2 and 3 gate scan_clk inverted by the NOR. For their gates the timer pairs the latch opening at a
# rising edge of scan_clk with the gate clock's fall a period earlier, so the gating hold check passes by a
# period. Their latch opens on exactly the edge at which their gate clock falls, as for groups 0 and 1, so
# the hold check is moved to that edge. This makes the check stricter, never looser.
set_multicycle_path -hold -1 -to [get_pins {u_clock_control/g_shift\[2\].u_gate/B u_clock_control/g_shift\[3\].u_gate/B}]

# The ASAP7 scan flop and clock gate keep an unconditional setup and hold check on D and ENA beside
# the conditional ones, and OpenSTA keeps it with SE at 1. Functional paths cross between stagger
# groups and carry nothing in shift, so these data checks are disabled while the SI checks stay timed.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
# same reason, for the functional enable of the clock gates
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
# The partition's timing model keeps the setup and hold checks of its functional inputs, which stand for
# D pins that the scan enable leaves unselected. They are disabled for the same reason, and scan_in keeps
# its checks. Read as a netlist, the partition's own scan flops take the lines above.
foreach partition [get_cells u_partition_*] {
    if {[get_property $partition is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {![string match scan_in* $port] && $port ni {clk scan_enable test_mode}} {
            set_disable_timing -from clk -to $port $partition
        }
    }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The tester sees only scan_clk at its pin. It drives and strobes each stagger group's ports at one time
# from the edge of scan_clk that clocks the group, the rising edge for groups 0 and 1 and the falling edge
# for groups 2 and 3, the same at every corner, while the group's edge on chip moves by up to about 0.9 ns
# between FF and SS. Each group's ports are timed against a virtual copy of scan_clk that rises at the
# tester's edge of the group, {0 2000} or {2000 4000}, and every time below counts from that edge.
#
# Each band is the tester's earliest and latest drive time, and the same for its strobe time. The
# specification's port budget in shift wants each band to enclose, at every corner, half a period
# (2000 ps) after the mean arrival of the group's edge at its registers on the top, so a band spans at
# least the spread of that edge between the corners. The bands were fixed from the group edges measured
# on the routed top of run S1 (scripts/shift_edges.tcl on C4's final database and parasitics, mean over
# the top's registers of each group):
#   group 0:  288.0 ps at FF, 341.1 at TT,  440.9 at SS  -> 2000 + 288 - 100 ... 2000 + 441 + 100
#   group 1: 1008.4 ps at FF, 1230.7 at TT, 1649.7 at SS -> 2000 + 1008 - 100 ... 2000 + 1650 + 100
#   group 3: 1029.1 ps at FF, 1252.6 at TT, 1672.1 at SS -> 2000 + 1029 - 100 ... 2000 + 1672 + 100
# each rounded outwards to 50 ps, which leaves at least 100 ps on each side, so that a rebuild that
# moves the tree a little still passes. Group 2's registers all lie inside the partitions, which the
# budget does not count as the top's registers, so its band is judged as written and encloses 2000 ps
# itself, as well as 2000 ps after the edge at the partitions' registers (clock pins at 193 to 230 ps at
# FF and 289 to 342 ps at SS, plus the partition's own insertion of 77 to 109 ps at FF and 145 to 220 ps
# at SS). The tester's nominal time is the middle of each band; the scan simulation drives and strobes
# there.
#   group 0: 2150 ... 2550 ps after the rising edge, nominal 2350
#   group 1: 2900 ... 3750 ps after the rising edge, nominal 3325
#   group 2: 1900 ... 2600 ps after the falling edge, nominal 2250
#   group 3: 2900 ... 3800 ps after the falling edge, nominal 3350
# An input driven at time D reaches the register edge that follows; an output strobed at time S holds
# the bit that the group's edge launched before it. Over a period P the output delays are P - S, the
# earliest strobe giving the -max delay and the latest the -min delay.
set band_early {2150 2900 1900 2900}
set band_late {2550 3750 2600 3800}
set tester_edge {0 0 2000 2000}
for {set group 0} {$group < 4} {incr group} {
    set edge [lindex $tester_edge $group]
    # the virtual clock of the group's tester edge, see above
    create_clock -name scan_clk_tester$group -period 4000 -waveform [list $edge [expr {$edge + 2000}]]
}
set_clock_uncertainty -setup 120 [get_clocks scan_clk_tester*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_tester*]

# A scan port serves the group of the register it reaches: a partition's chains that of its column, a
# top chain that of its flops. The APB domain shifts with group 1.
set group_inputs {{desc_valid desc_data[*] time_base[*]} {paddr[*] psel penable pwrite pwdata[*]} {} {verdict_ready}}
set group_outputs {{desc_ready} {prdata[*] pready pslverr} {} {verdict_valid verdict_data[*]}}
set register_group {}
for {set group 0} {$group < 4} {incr group} {
    foreach cell [all_registers -clock scan_clk_group$group -cells] {
        dict set register_group [get_full_name $cell] $group
    }
}
set scan_ports {{} {} {} {}}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs all]
    } else {
        set reached [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs all]
    }
    set group ""
    foreach cell $reached {
        if {[dict exists $register_group [get_full_name $cell]]} {
            set group [dict get $register_group [get_full_name $cell]]
        }
    }
    # before the chains are stitched a top port reaches no register and goes with group 0
    if {$group eq ""} {
        set group 0
    }
    lset scan_ports $group [concat [lindex $scan_ports $group] [list [get_full_name $port]]]
}

# drive and strobe by group, in the bands above
for {set group 0} {$group < 4} {incr group} {
    set ports [lindex $scan_ports $group]
    set inputs [concat [lindex $group_inputs $group] [lsearch -all -inline $ports scan_in*]]
    set outputs [concat [lindex $group_outputs $group] [lsearch -all -inline $ports scan_out*]]
    set tester [get_clocks scan_clk_tester$group]
    set band_from [lindex $band_early $group]
    set band_to [lindex $band_late $group]
    if {[llength $inputs]} {
        set_input_delay -clock $tester -min $band_from [get_ports $inputs]
        set_input_delay -clock $tester -max $band_to [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay -clock $tester -max [expr {4000 - $band_from}] [get_ports $outputs]
        set_output_delay -clock $tester -min [expr {4000 - $band_to}] [get_ports $outputs]
    }
}
