set_units -time ps -capacitance fF

# capture mode runs every register on scan_clk, with all stagger groups on the rising edge
set_case_analysis 1 [get_ports test_mode]
# same reason, for the scan enable, which holds the scan muxes on D
set_case_analysis 0 [get_ports scan_enable]
# The capture gates' enable latches hold 1 in this mode, since the scan enable is 0. Without the constant the timer
# carries the clock's late arrival through each latch and its gate, a period later than the real edge.
set_case_analysis 1 [get_pins {u_clock_control/g_capture\[0\].u_latch/Q u_clock_control/g_capture\[1\].u_latch/Q
    u_clock_control/g_capture\[2\].u_latch/Q u_clock_control/g_capture\[3\].u_latch/Q}]

# tester clock
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The stagger select enables each group's shift gate through a latch, as in shift mode, with the same
# 50 ps of setup and hold on the group phase.
set_clock_gating_check -setup 50 -hold 50 [get_cells {u_clock_control/g_shift\[0\].u_gate u_clock_control/g_shift\[1\].u_gate
    u_clock_control/g_shift\[2\].u_gate u_clock_control/g_shift\[3\].u_gate}]

# Groups 2 and 3 gate scan_clk inverted by the NOR. For their gates the timer pairs the latch opening at a
# rising edge of scan_clk with the gate clock's fall a period earlier, so the gating hold check passes by a
# period. Their latch opens on exactly the edge at which their gate clock falls, as for groups 0 and 1, so
# the hold check is moved to that edge. This makes the check stricter, never looser.
set_multicycle_path -hold -1 -to [get_pins {u_clock_control/g_shift\[2\].u_gate/B u_clock_control/g_shift\[3\].u_gate/B}]

# The ASAP7 scan flop keeps an unconditional setup and hold check on SI beside the conditional ones. With
# the scan enable at 0 every scan flop takes D, and scan_in matters only in shift, so the SI checks are
# disabled here, as the shift constraints disable those on D.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
# same reason, for the partitions' scan inputs, which reach only SI pins inside, where the partition is
# read as its timing model
foreach partition [get_cells u_partition_*] {
    if {[get_property $partition is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {[string match scan_in* $port]} {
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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port at 30% of the tester's period
set inputs [get_ports {rst_n presetn desc_valid desc_data[*] time_base[*] verdict_ready paddr[*] psel penable
    pwrite pwdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 1200 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
