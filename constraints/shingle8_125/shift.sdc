# Scan shift of the speed grade at 25 MHz
source constraints/shingle8_125/test.sdc

# Scan enable
# Held high for the whole shift: the clock gates are open and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports scan_en]
