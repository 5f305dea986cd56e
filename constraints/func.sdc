# Sealane-TMU functional mode
# Times in ps, capacitances in fF

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds scan shift off; shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs take 10% either way and their setup
# and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and test
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 377.2 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 377.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Request
set_input_delay {*}$outside -max 380 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Fill request
set_output_delay {*}$outside -max 425 [get_ports {fill_req_valid fill_req_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fill_req_valid fill_req_data[*]}]
set_input_delay {*}$outside -max 425 [get_ports fill_req_ready]
set_input_delay {*}$outside -min 0 [get_ports fill_req_ready]

# Fill return
set_input_delay {*}$outside -max 425 [get_ports {fill_rsp_valid fill_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_rsp_valid fill_rsp_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports fill_rsp_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_rsp_ready]

# Color fetch
set_output_delay {*}$outside -max 425 [get_ports {color_req_valid color_req_addr[*] color_req_lanes[*]}]
set_output_delay {*}$outside -min 0 [get_ports {color_req_valid color_req_addr[*] color_req_lanes[*]}]
set_input_delay {*}$outside -max 425 [get_ports color_req_ready]
set_input_delay {*}$outside -min 0 [get_ports color_req_ready]

# Color return
set_input_delay {*}$outside -max 425 [get_ports {color_rsp_valid color_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {color_rsp_valid color_rsp_data[*]}]

# Sample output
set_output_delay {*}$outside -max 470 [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$outside -max 470 [get_ports sample_ready]
set_input_delay {*}$outside -min 0 [get_ports sample_ready]
