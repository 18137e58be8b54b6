# A bad copy of the top's functional SDC for the self-test of make constraints-check, with three
# faults: an input left without its delay (tm_ready, dropped from the list of other inputs below),
# and after the copied lines a port that matches nothing and an exception without its comment.

set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 952 [get_ports clk]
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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {eng_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" {tm_* dsp_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Engine ports: the engines abut and take 380 ps outside
set engine_inputs [get_ports -filter "direction == input" eng_*]
set engine_outputs [get_ports -filter "direction == output" eng_*]
set_input_delay {*}$outside -max 380 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 380 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# Traffic manager, dispatcher, reset and test ports, 475 ps outside
set other_inputs [get_ports -filter "direction == input" {dsp_* rst_n test_mode scan_en scan_in*}]
set other_outputs [get_ports -filter "direction == output" {tm_* dsp_* scan_out*}]
set_input_delay {*}$outside -max 475 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 475 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Test ports in the flow
if {[info exists ::env(FLOW_FREE_TEST_CONTROLS)]} {
  # Scan enable and test mode only move in test, which the shift mode times at 10 ns with 4 ns
  # outside. We bound them by that 6 ns here, on top of the 475 ps outside set above, so that
  # repair still builds their buffer trees. Scan inputs and outputs keep the functional budget,
  # since sign-off times their paths through the scan pins in function too. Scan enable keeps its
  # hold check against the 0 ps minimum above, the shift mode's minimum, so that repair pads its
  # paths as sign-off times them there.
  set_max_delay 6475 -from [get_ports {scan_en test_mode}]
  # Test mode is set before a scan test and held through it, and both sign-off modes hold it
  # constant, so its paths have no hold check there, and padding them here would only add cells.
  set_false_path -hold -from [get_ports test_mode]
}

# Faults
set_load 4 [get_ports no_such_port]
set_false_path -hold -from [get_ports test_mode]
