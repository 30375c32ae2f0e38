# Core clock ports, against the mean arrival at the port registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flash request and return
set flash_inputs [get_ports {flash_req_ready flash_rsp_valid flash_rsp_data* flash_rsp_slot* flash_rsp_last}]
set flash_outputs [get_ports {flash_req_valid flash_req_data* flash_rsp_ready}]
set_input_delay {*}$outside -max 550 $flash_inputs
set_input_delay {*}$outside -min 0 $flash_inputs
set_output_delay {*}$outside -max 550 $flash_outputs
set_output_delay {*}$outside -min 0 $flash_outputs

# DRAM code port
set code_inputs [get_ports {code_req_ready code_rsp_valid code_rsp_data*}]
set code_outputs [get_ports {code_req_valid code_req_id* code_rsp_ready}]
set_input_delay {*}$outside -max 400 $code_inputs
set_input_delay {*}$outside -min 0 $code_inputs
set_output_delay {*}$outside -max 400 $code_outputs
set_output_delay {*}$outside -min 0 $code_outputs

# Query and result streams
set stream_inputs [get_ports {query_tvalid query_tdata* query_tlast result_tready}]
set stream_outputs [get_ports {query_tready result_tvalid result_tdata* result_tlast}]
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 500 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
