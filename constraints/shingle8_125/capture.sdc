# Scan capture of the speed grade at the shift rate
source constraints/shingle8_125/test.sdc

# Scan enable
# Held low for the capture cycle: the flops take their functional inputs and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
