# Slice top llc_slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1149 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays and checks carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
# Their setup and hold times grow by 10% too, for setup on late paths and for hold on early ones.
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]

# Slew at the banks' pins
# The bank's timing view has no slew limit on its inputs, so the repairs left long top wires into the banks
# at up to 1,301 ps at SS (run 97). The design's limit gives those pins the 320 ps of the cell libraries.
set_max_transition 320 [current_design]

# Scan held off
# Functional mode holds scan_en low, and the shift mode holds it high.
set_case_analysis 0 [get_ports scan_en]

source constraints/llc_slice_ports.sdc
