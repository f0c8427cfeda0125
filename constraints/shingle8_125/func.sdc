# Functional mode of the speed grade: core at 125 MHz, event bus at 62.5 MHz,
# SPI at 25 MHz. The periods are set in periods.sdc.
source constraints/shingle8_125/periods.sdc

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Output clock, core clock divided by two
# Defined on the test clock mux after the divider register, because a generated
# clock on the register's own output stops the clock tree builder.
create_generated_clock -name out_div_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_core/u_out_clk_mux/u_cell/X]
set_clock_uncertainty -setup [setup_uncertainty [expr {2.0 * $core_period}]] [get_clocks out_div_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks out_div_clk]

# Forwarded output clock at the east pad
create_generated_clock -name out_clk -source [get_pins u_core/u_out_clk_mux/u_cell/X] \
  -master_clock out_div_clk -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup [setup_uncertainty [expr {2.0 * $core_period}]] [get_clocks out_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks out_clk]

# Event bus clock
create_clock -name ev_clk -period $event_period [get_ports ev_clk]
set_clock_uncertainty -setup [setup_uncertainty $event_period] [get_clocks ev_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks ev_clk]

# SPI clock
create_clock -name spi_clk -period $spi_period [get_ports spi_sclk]
set_clock_uncertainty -setup [setup_uncertainty $spi_period] [get_clocks spi_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks spi_clk]

# Test pins
# Both are tied low on the board in operation: the clock muxes pass the
# functional clocks and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Event bus, west
# The sensor's own delays, unchanged from release 2.0 at the faster bus
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay -clock ev_clk -max 7.8 $event_inputs
set_input_delay -clock ev_clk -min 2.0 $event_inputs

# Output bus and shot pins, east
# The board's own delays against the forwarded clock, unchanged from release 2.0
set east_outputs [get_ports {out_valid out_frame out_data[*] shot_start laser_trig}]
set_output_delay -clock out_clk -max 7.0 $east_outputs
set_output_delay -clock out_clk -min 0.0 $east_outputs

# SPI, north
set_input_delay -clock spi_clk -max 18.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Reset
# rst_n asserts asynchronously and is released through a reset synchronizer in
# each clocked domain. The bound of one core period keeps its arrival at every
# flop within a cycle of the others, and hold against a clock does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Event FIFO crossings
# Gray pointers and the held FIFO words cross between ev_clk and the core clock
# through two-flop synchronizers. One core period bounds the skew between the
# bits of a pointer, and hold does not apply between unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ev_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ev_clk]
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ev_clk]

# SPI handshake crossings
# Register writes and read data are held in registers while a toggle request or
# acknowledge passes a two-flop synchronizer, so the held words need only settle
# within one core period. Hold does not apply between unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
