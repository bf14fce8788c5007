# Interfaces of the slice, against the period of clk

set period [get_property [get_clocks clk] period]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request channel from the router stop
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Response channel to the router stop
set response_outputs [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# Memory side to and from the controller
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Reset and scan
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
