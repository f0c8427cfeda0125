# Memory BIST mode of the speed grade: the engine runs on the functional
# clocks at 125 MHz
source constraints/shingle8_125/func.sdc
