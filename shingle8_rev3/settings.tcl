# Layout settings of shingle8_rev3: release 2.0's, read over shingle's
source [file join [file dirname [info script]] .. shingle8 settings.tcl]

# Always-on group in the top 110 um of the core, centred under the clock
# pad (1322 to 1402 um), where the north band meets the spine
set ALWAYS_ON_REGION {1272 2184 1452 2294}

# The reset synchronizers keep their clock in idle but stay out of the
# group. Their outputs root the reset trees of the whole core, and from the
# north edge those trees filled the channel above the fused buffers.
set ALWAYS_ON_EXCLUDE {^u_core/(out_|u_out_|u_core_rst/|u_dp_rst/)}

# The revision is sold at 115 MHz alone, so the eight-group part's repair
# margins for the grade are left out, since upsized cells cost power against
# the revision's goal. Its keep-out stays: without it global routing left
# one track over in the mouth's column.
set SETUP_SLACK_MARGIN 0.0
set ECO_SETUP_MARGIN 0.0
