# Settings of the speed grade shingle8_125: release 2.0's layout settings,
# with the speed grade's constraints in every mode. They serve the timing of
# release 2.0's final layout at 125 MHz and the grade's hand-off views; no
# layout stage reads them.

source shingle8/settings.tcl

set SHIFT_SDC constraints/shingle8_125/shift.sdc
set CAPTURE_SDC constraints/shingle8_125/capture.sdc
set BIST_SDC constraints/shingle8_125/bist.sdc
set SCAN_ENABLE_SDC constraints/shingle8_125/scan_enable.sdc
