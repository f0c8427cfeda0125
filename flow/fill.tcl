# Filler cells of shingle and its routed figures

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Filler in every site left free after routing. Decap cells went in ahead of
# the router, since here they would break Metal1 spacing to its wires.
filler_placement -prefix FILLER_ $FILL_CELLS
global_connect
check_placement -verbose

write_stage 12_fill

# Checks of the routed layout
drt::check_drc -output_file $RESULTS_DIR/12_fill_drc.rpt
set drc_file [open $RESULTS_DIR/12_fill_drc.rpt]
puts "Router's check: [regexp -all {violation type} [read $drc_file]] violations"
close $drc_file
check_antennas -report_file $RESULTS_DIR/12_fill_antenna.rpt
report_design_area

# Timing on extracted wires, every mode and corner. The database and DEF are
# written first, since extraction drops the router's patches. The ECO stage
# reads these parasitics with the database.
extract_routed $RESULTS_DIR/12_fill
add_routed_scenes
read_routed $RESULTS_DIR/12_fill
report_corners "Routed, extracted"
foreach scene {slow typ fast} {
  puts "Corner $scene"
  report_clock_latency -scenes $scene -digits 3
  report_clock_skew -scenes $scene -digits 3
}
set report $RESULTS_DIR/12_fill.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
