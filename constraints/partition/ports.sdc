# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macros have only a typical view, so their own delays are derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]

# Every partition port is registered inside the partition and again at the top, so the top's wire, its
# repeaters and its register's clock to output and setup take a share of the period outside, and the rest is
# left for the partition's port buffer, local wiring and port register. Dispatch and time come from the west
# end of the spine and results go to its east end, up to about 500 um from the farthest column, which takes
# about 60% of the period at SS. Management, reset and test come from the centre of the spine, at most
# about 280 um away, so 45% is allowed for them. The scan modes keep the same shares of the scan clock. The
# minimum is 0, so the partition holds without credit from outside.
set spine_end_delay [expr { 0.60 * $period }]
set spine_centre_delay [expr { 0.45 * $period }]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# dispatch from the spine
set_input_delay {*}$outside -max $spine_end_delay [get_ports {dispatch_valid dispatch_data[*] time_now[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dispatch_valid dispatch_data[*] time_now[*]}]
set_output_delay {*}$outside -max $spine_end_delay [get_ports dispatch_ready]
set_output_delay {*}$outside -min 0 [get_ports dispatch_ready]

# results to the reorder buffer
set_output_delay {*}$outside -max $spine_end_delay [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data[*]}]

# management requests and responses
set_input_delay {*}$outside -max $spine_centre_delay [get_ports {mgmt_request_valid mgmt_request_write mgmt_request_address[*] mgmt_request_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mgmt_request_valid mgmt_request_write mgmt_request_address[*] mgmt_request_data[*]}]
set_output_delay {*}$outside -max $spine_centre_delay [get_ports {mgmt_request_ready mgmt_response_*}]
set_output_delay {*}$outside -min 0 [get_ports {mgmt_request_ready mgmt_response_*}]

# test controls and scan chains
set_input_delay {*}$outside -max $spine_centre_delay [get_ports {test_mode scan_enable scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_enable scan_in*}]

# The reset also closes dispatch_ready, result_valid and the management handshake outputs through an AND
# gate, so it runs through the partition into ports whose budgets leave the spine 60% and 45% outside.
# The reset is allowed 25% from the spine's centre, which leaves about 130 ps inside at SS for that gate
# and the two port buffers. These constraints time the reset to the registers and through to each handshake
# output; the top times its synchronizer to this port and cuts the paths from it through the handshake outputs,
# since the release never raises one.
set reset_delay [expr { 0.25 * $period }]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $spine_centre_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
