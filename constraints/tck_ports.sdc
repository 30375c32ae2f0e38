# TAP ports

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -max 20000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs

# tap_tdo changes on the falling edge of tck, as 1149.1 requires, so its 20 ns
# budget counts from that edge. The next device samples it on the rising edge.
set_output_delay {*}$outside -clock_fall -max 20000 [get_ports tap_tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tap_tdo]
