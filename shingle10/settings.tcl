# Layout settings of shingle10 over those of shingle

# Release 1.0's die, core, spine, channels and pad ring stay as they are.
# The switches below are release 2.0's, which build into the new layout what
# releases 1.1 and 1.2 added by ECO.

# Supply pad links split below the slot width as the grid is built
set PAD_LINK_SPLIT 1

# scan_en timed in its own mode from the clock tree on
set SCAN_ENABLE_SDC constraints/scan_enable.sdc

# ev_clk and spi_sclk share no data, so a scan hop between their flops would
# be the only path that functional mode times from one to the other
set SCAN_STITCH_APART {{ev_clk spi_sclk}}

# Placement density a little under shingle's 0.55. With the receiver's
# capture numbers, global routing left one Metal3 track over after its
# repairs, east of the spine above the fused buffers.
set PLACE_DENSITY 0.52

# The channel mouth at fused buffer 1's east edge kept free of cells. With
# the kept groups of reused tags in acc_front the mouth's column left 5
# tracks over on Metal3 and Metal5. Keep-outs of 40 and 60 um left one track
# over at the keep-out's west edge or in the sort network, a fresh draw of
# the placement each; 50 um routes clean.
set CHANNEL_MOUTH_KEEPOUT 50
