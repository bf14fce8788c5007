# Interfaces of the bank partition, against the period of clk

set period [get_property [get_clocks clk] period]

# Drivers and loads
# Each bank pin faces a flop or a repeater of the top across the spine, taken as the slice's own port driver and load.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Both ends of every crossing are flops. At the slow corner with OCV the top needs about 355 ps for a scan flop's
# clock-to-output and up to 400 um of repeated spine wire, and the bank about 275 ps for its port buffer, up to
# 100 um of wire and a macro's setup behind five hold buffers. The 485 ps left of the period after the uncertainty
# are split by wire length, 80% to the top, which gives the top 65% of the period.
set top_share [expr {0.65 * $period}]

# Commands, write data and fills from the top
set_input_delay {*}$outside -max $top_share [get_ports -filter "direction == input" {cmd_* wr_* fill_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {cmd_* wr_* fill_*}]

# Credits for commands and write data back to the top
set_output_delay {*}$outside -max $top_share [get_ports {cmd_credit wr_credit}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_credit wr_credit}]

# Read data and notes to the top
set_output_delay {*}$outside -max $top_share [get_ports -filter "direction == output" {rd_* note_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {rd_* note_*}]

# Credits for read data and notes from the top
set_input_delay {*}$outside -max $top_share [get_ports {rd_credit_response rd_credit_writeback note_credit}]
set_input_delay {*}$outside -min 0 [get_ports {rd_credit_response rd_credit_writeback note_credit}]

# Reset and scan from the top
set_input_delay {*}$outside -max $top_share [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
