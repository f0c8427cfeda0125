# Speed grade shingle8_125: every period of its five modes, read by each of
# them. The core clock runs at 125 MHz and the event bus at up to 62.5 MHz,
# half of it. SPI keeps 25 MHz, and scan shift, capture and the scan enable
# change run at 25 MHz from the clk pad, as in release 2.0.

set core_period  8.0
set event_period 16.0
set spi_period   40.0
set test_period  40.0

# Crossings between the functional clocks and the asynchronous reset input
# settle within one core period, in every mode
set crossing_bound $core_period

# Setup uncertainty is 3% of each period; hold keeps 50 ps
proc setup_uncertainty {period} { return [format %.3f [expr {0.03 * $period}]] }
set hold_uncertainty 0.050
