# Forwarded clock of the timing model, in the session of handoff_corner.tcl

lassign $::env(FORWARDED_CLOCK) forwarded_name source_name divide
set forwarded [get_clocks $forwarded_name]
set forwarded_port [get_property $forwarded sources]

# Cell derates of the SDC. The abstract is timed under the same SDC, which
# derates the new arcs again, so the factors go with the figures.
set cell_derate {early 1.0 late 1.0}
foreach line $sdc_lines {
  if {![string match "set_timing_derate*" [string trim $line]]} {
    continue
  }
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side factor]} {
    dict set cell_derate $side $factor
  } elseif {![regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-net_delay\s*$} $line]} {
    error "derate not understood: $line"
  }
}

# Delay of each output from the forwarded clock at its pad, for the same
# edge. The clock's arrival takes the reconvergence credit of the path, so
# the figure is what an output delay against that clock sees. The credit
# and the edges come from the JSON report, since the path object has
# neither, and are read by pattern because tcllib may be missing here. The
# report frees the path objects found before it, and is run with its values
# in place, because the capture runs it in a scope of its own.
set figures_file $out_dir/$corner.forwarded.tsv
set figures [open $figures_file w]
puts $figures "clock\t$forwarded_name\t[get_full_name $forwarded_port]"
puts $figures "derate\tearly\t[dict get $cell_derate early]"
puts $figures "derate\tlate\t[dict get $cell_derate late]"
set outputs 0
foreach port [get_ports -filter "direction == output" *] {
  set ends [find_timing_paths -to $port -path_delay max]
  if {[llength $ends] == 0 || [get_property [lindex $ends 0] endpoint_clock] eq "NULL" ||
      [get_full_name [get_property [lindex $ends 0] endpoint_clock]] ne $forwarded_name} {
    continue
  }
  foreach transition {rise fall} {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -${transition}_to $port -path_delay $delay] 0]
      set arrival [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
      sta::with_output_to_variable report [list report_checks -${transition}_to $port -path_delay $delay -format json]
      set credits [regexp -all -inline {"crpr": ([-+.0-9eE]+)} $report]
      set edges [regexp -all -inline {"(?:source|target)_clock_edge": "(\w+)"} $report]
      if {[llength $credits] != 2 || [llength $edges] != 4 || [lindex $edges 1] ne "rise" || [lindex $edges 3] ne "rise"} {
        error "[get_full_name $port] $transition $delay: no single path from a rising edge to a rising edge"
      }
      set from_clock [expr {($arrival - [lindex $credits 1]) * 1e9}]
      puts $figures "output\t[get_full_name $port]\t$transition\t$delay\t[format %.5f $from_clock]"
    }
  }
  incr outputs
}
close $figures
if {$outputs == 0} {
  error "no output is timed against $forwarded_name"
}
puts "$forwarded_name: $outputs outputs in $figures_file"

# Master clock at the source port
set master ""
foreach clock [all_clocks] {
  if {![get_property $clock is_generated] && [get_full_name [get_property $clock sources]] eq $source_name} {
    set master $clock
  }
}
if {$master eq "" || abs([get_property $forwarded period] - $divide * [get_property $master period]) > 1e-3} {
  error "$forwarded_name is not the clock of $source_name divided by $divide"
}

# Clock pin arc. The model writer gives the forwarded clock's pin an arc only
# where that clock is timed as data, so a second model is written with the
# generated clocks taken out and an output delay on the pin.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set_output_delay 0 -clock $master $forwarded_port
write_timing_model -library_name ${DESIGN_NAME}_$corner $out_dir/$corner.forwarded.lib
