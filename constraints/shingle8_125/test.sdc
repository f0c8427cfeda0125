# Scan test of the speed grade at 25 MHz, as in release 2.0: every domain
# runs on the clk pad through the clock muxes. The periods are set in
# periods.sdc.
source constraints/shingle8_125/periods.sdc

# Test clock
create_clock -name core_clk -period $test_period [get_ports clk]
set_clock_uncertainty -setup [setup_uncertainty $test_period] [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Forwarded output clock at the east pad
# In test mode the output clock mux passes the test clock without division.
# It keeps the setup uncertainty that the specification gives the output
# clock in the scan modes.
create_generated_clock -name out_clk -source [get_pins u_core/u_out_clk_mux/u_cell/X] \
  -master_clock core_clk -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup [setup_uncertainty [expr {2.0 * $test_period}]] [get_clocks out_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks out_clk]

# Test mode pin
# The tester holds test_mode high: the clock muxes select clk, the reset
# synchronizers are bypassed and the scan chains reach the pads.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Inputs, scan inputs on ev_data[7:0] among them
set test_inputs [get_ports {ev_valid ev_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 18.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs

# Outputs, scan outputs on out_data[7:0] among them
set test_outputs [get_ports {out_valid out_frame out_data[*] shot_start laser_trig spi_miso}]
set_output_delay -clock core_clk -max 20.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# Reset
# In test mode rst_n drives the flop resets directly, with the synchronizers
# bypassed. It keeps the functional bound of one core period of the speed
# grade, and hold against a clock does not apply to an asynchronous input.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
