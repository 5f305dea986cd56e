# Sealane-TMU scan shift mode
# Times in ps, capacitances in fF

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is free in shift mode, so that its paths to every scan flop's SE pin and every
# clock gate's test enable are timed at both corners against the shift budget below.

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

# Every port at 40% of the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
