# Scan enable of the speed grade at 25 MHz
source constraints/shingle8_125/test.sdc

# Scan enable, north
# Left free here, unlike in shift and capture, so that its tree to the scan
# flops and clock gates and its change between the two modes are timed.
set_input_delay -clock core_clk -max 18.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
