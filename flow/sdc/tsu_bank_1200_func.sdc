# Lock bank, functional mode, 1.2 GHz grade

set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls, left free in the flow so that scan enable gets its buffer tree and the
# shift paths their hold repair
if {![info exists ::env(FLOW_FREE_TEST_CONTROLS)]} {
  # Scan enable is held low in function.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is held low in function.
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads at the spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival, one set for all eight placements
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 458 $inputs
# The top brings every input at least 50 ps after the mean, and pads its own shortest spine
# paths to do so, so the bank pads nothing for the first 50 ps.
set_input_delay {*}$outside -min 50 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs
