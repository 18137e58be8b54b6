# Lock bank, scan shift at 100 MHz

set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode stays high through the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is left free: the tester drops it before each capture edge and raises it after, so its
# paths to the scan flops' scan enables and the clock gates' test enables are timed here, with the
# tester's budget below.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budgets, 4 ns outside on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
# The top brings every input at least 50 ps after the mean, and pads its own shortest spine
# paths to do so, so the bank pads nothing for the first 50 ps.
set_input_delay {*}$outside -min 50 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
