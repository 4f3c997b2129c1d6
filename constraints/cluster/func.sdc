set_units -time ps -capacitance fF

# functional mode holds the scan muxes on D and the test clock muxes on clk and pclk
set_case_analysis 0 [get_ports test_mode]
# same reason, for the scan enable of every scan flop and clock gate
set_case_analysis 0 [get_ports scan_enable]
# the tester parks scan_clk low in functional mode, which holds the stagger gates that it reaches
set_case_analysis 0 [get_ports scan_clk]
# The capture gates' enable latches hold 1 in this mode, since the scan enable is 0. Without the constant the timer
# carries the clock's late arrival through each latch and its gate, a period later than the real edge.
set_case_analysis 1 [get_pins {u_clock_control/g_capture\[0\].u_latch/Q u_clock_control/g_capture\[1\].u_latch/Q
    u_clock_control/g_capture\[2\].u_latch/Q u_clock_control/g_capture\[3\].u_latch/Q}]

# core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# descriptor interface
set_input_delay {*}$core_outside -max 500 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# time base
set_input_delay {*}$core_outside -max 440 [get_ports {time_base[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {time_base[*]}]

# verdict interface
set_input_delay {*}$core_outside -max 560 [get_ports verdict_ready]
set_input_delay {*}$core_outside -min 0 [get_ports verdict_ready]
set_output_delay {*}$core_outside -max 560 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {verdict_valid verdict_data[*]}]

# apb target
set_input_delay {*}$apb_outside -max 4500 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {prdata[*] pready pslverr}]

# Resets and scan ports, 30% of their clock. A scan port is timed against the clock of the register
# that it reaches, so the APB domain's chain ends see no crossing from the port.
set apb_registers {}
foreach cell [all_registers -clock apb_clk -cells] {
    dict set apb_registers [get_full_name $cell] 1
}
set apb_scan {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs all]
    } else {
        set reached [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs all]
    }
    foreach cell $reached {
        if {[dict exists $apb_registers [get_full_name $cell]]} {
            lappend apb_scan [get_full_name $port]
            break
        }
    }
}
set core_scan {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_full_name $port] ni $apb_scan} {
        lappend core_scan [get_full_name $port]
    }
}
set_input_delay {*}$core_outside -max 333 [get_ports [concat rst_n [lsearch -all -inline $core_scan scan_in*]]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat rst_n [lsearch -all -inline $core_scan scan_in*]]]
set_output_delay {*}$core_outside -max 333 [get_ports [lsearch -all -inline $core_scan scan_out*]]
set_output_delay {*}$core_outside -min 0 [get_ports [lsearch -all -inline $core_scan scan_out*]]
set_input_delay {*}$apb_outside -max 3000 [get_ports [concat presetn [lsearch -all -inline $apb_scan scan_in*]]]
set_input_delay {*}$apb_outside -min 0 [get_ports [concat presetn [lsearch -all -inline $apb_scan scan_in*]]]
if {[llength [lsearch -all -inline $apb_scan scan_out*]]} {
    set_output_delay {*}$apb_outside -max 3000 [get_ports [lsearch -all -inline $apb_scan scan_out*]]
    set_output_delay {*}$apb_outside -min 0 [get_ports [lsearch -all -inline $apb_scan scan_out*]]
}

# A scan output carries the last flop of its chain, whose value functional mode never uses; the tester
# samples it only in the test modes, where it is timed against its group's clock. Until the chains are
# stitched the RTL ties the scan outputs low, and there is no path to cut.
set scan_drivers [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -only_cells -flat]
if {[llength [lsearch -all -inline -regexp [lmap cell $scan_drivers {get_property $cell ref_name}] {^(SDFH|tfp_partition)}]]} {
    set_false_path -to [get_ports {scan_out[*]}]
}
# A scan input reaches only SI pins, which functional mode does not select; the test modes time it.
set_false_path -from [get_ports {scan_in[*]}]

# The management request and response cross between the core and APB clocks through synchronized
# flags, with address and data held while the flags cross. One core period bounds each direction, so
# the held words settle before a synchronized flag can sample them, and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the crossing from core to APB has no hold relation, for the reason above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the crossing from APB to core is bounded like the other direction
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# and has no hold relation either
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# One scan chain of group 1 runs from the APB domain's flops into core flops, so one path from an APB
# flop to a core SI pin falls under the bound above and has no hold check. Functional mode never
# selects SI, and in shift and capture both domains take group 1's clock, where that path is timed in
# full.

# Every handshake output is its register ANDed with the core reset, and that register is cleared on the edge
# at which the reset synchronizer releases, so the release never raises an output in the cycle that follows. The
# paths from the synchronizer through those outputs are not timed. An assertion in tfp_cluster checks that no
# handshake output is 1 in the cycle after an edge with the core reset low, in every bench run.
set_false_path -from [get_cells {u_core_reset/rst_n_out*}] -through [get_pins {u_partition_*/dispatch_ready
    u_partition_*/result_valid u_partition_*/mgmt_request_ready u_partition_*/mgmt_response_valid}]
# the top's own handshake outputs, for the same reason
set_false_path -from [get_cells {u_core_reset/rst_n_out*}] -to [get_ports {desc_ready verdict_valid}]

# A management access loads its address in IDLE, and EXECUTE spends its first cycle on the drain mark
# before it can capture a response, so the register reads behind the address have two core cycles.
# An assertion in tfp_management checks this in every bench run.
set_multicycle_path -setup 2 -from [get_cells {u_management/access_address*}] \
    -to [get_cells {u_management/response_data* u_management/response_error*}]
# the hold check stays on the launching edge, for the same two-cycle access
set_multicycle_path -hold 1 -from [get_cells {u_management/access_address*}] \
    -to [get_cells {u_management/response_data* u_management/response_error*}]
