# Functional mode with spi_cs_n allowed to rise 5 ns ahead of the SPI clock edge
source constraints/func.sdc

set_input_delay -clock spi_clk -min -5.0 [get_ports spi_cs_n]
