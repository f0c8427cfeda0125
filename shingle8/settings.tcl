# Layout settings of shingle8 over those of shingle

# Floorplan: the outline fixed at the first floorplan for 54% utilization,
# in um and with the core's origin. The spine is sized for the eight-group
# sort networks, which have 62% of the ten-group cells, and the core is
# centred in the height that the west pads give the die.
set DIE_AREA {0 0 2592 2888}
set CORE_AREA {360.48 593.46 2231.52 2294.46}
set SPINE_WIDTH 300

# The readout's address and data turn into the channel above the fused
# buffers at their east corner. In the narrower core global routing left 5
# tracks over there with shingle's 80 um channel and 3 with 110 um.
set BUFFER_CHANNEL 150

# That channel then holds spine cells too, and a single gcell over it kept
# one track over after the repairs of global routing, on Metal3 under the
# row adjustment. Metal5 keeps 5% back there instead of 15%, at about 8%
# use over the die.
set GRT_LAYER_ADJUSTMENTS {Metal4 0.15 Metal5 0.05}

# Supply pad links split below the slot width as the grid is built
set PAD_LINK_SPLIT 1

# scan_en timed in its own mode from the clock tree on
set SCAN_ENABLE_SDC constraints/scan_enable.sdc

# ev_clk and spi_sclk have no path between them but a scan hop, which the
# first stitch made and functional mode then timed at -2.5 ns
set SCAN_STITCH_APART {{ev_clk spi_sclk}}

# Placement density a little under shingle's 0.55. The receiver's capture
# numbers moved more cells into the mouth of the channel above fused buffer
# 1, whose column at the buffer's east edge overflowed on Metal3 by up to 3
# tracks a gcell with 10% of Metal5 held back and a density of 0.55.
set PLACE_DENSITY 0.51

# The channel mouth at fused buffer 1's east edge kept free of cells. With
# the kept groups of reused tags in acc_front, cells there left global
# routing 37 tracks over on Metal3 in the mouth's column; 40 um moved one
# track over to the keep-out's west edge, and 60 um routes clean.
set CHANNEL_MOUTH_KEEPOUT 60

# The layout is also the speed grade's silicon at 8.0 ns, 0.695 ns short of
# the 8.695 ns that its constraints give. The repairs after the clock tree,
# after global routing and in the ECO aim at that much slack and a little
# more, since a margin of 0 left 17 endpoints failing at 8.0 ns.
set SETUP_SLACK_MARGIN 0.75
set ECO_SETUP_MARGIN 0.75
