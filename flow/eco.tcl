# ECO of shingle on the routed and filled layout, which writes the final layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Parasitics of the input layout, as the filler stage extracted them after
# writing it. A new extraction here would drop the router's patches from a
# database that may be written again unchanged.
set input [file rootname $::env(INPUT_DB)]
add_routed_scenes
read_routed $input
report_corners "Routed, before the ECO"

# Worst setup and hold slack of each scene
proc worst_slacks {} {
  set slacks {}
  foreach {scene corner} $::scene_corners {
    foreach kind {max min} {
      set worst [lindex [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      dict set slacks $scene $kind [get_property $worst slack]
    }
  }
  return $slacks
}

# Endpoints below a margin in any scene
proc missed_endpoints {kind margin} {
  set ends {}
  foreach {scene corner} $::scene_corners {
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict size $ends]
}

# Pins that break a slew, capacitance or fanout limit in any scene. The
# output pads drive the 10 pF board load, beyond their Liberty limits and
# inside their delay tables, which no repair can change, so pins of pads and
# ports are left to the sign-off command's own rule for them. Antenna diodes
# load a net but are no fanout, as sign-off counts it, so a fanout over the
# limit only by diodes is no violation.
proc fanout_without_diodes {pin} {
  set loads 0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster]
    if {[$master getName] ne $::ANTENNA_DIODE} {
      incr loads
    }
  }
  return $loads
}
proc limit_violations {} {
  set pins {}
  foreach {scene corner} $::scene_corners {
    tee -variable text -quiet [list report_check_types -violators -max_slew -max_capacitance \
      -max_fanout -no_line_splits -scenes $scene]
    set section {}
    foreach line [split $text \n] {
      if {[regexp {^max (slew|fanout|capacitance)$} [string trim $line] -> section]} continue
      if {![string match *VIOLATED* $line]} continue
      if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name limit]} {
        error "unread line in the limit report: $line"
      }
      if {$section eq {}} {
        error "limit report line outside a section: $line"
      }
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        if {[get_ports -quiet $name] eq {}} {
          error "no pin or port $name from the limit report"
        }
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isPad]} continue
      if {$section eq "fanout" && [fanout_without_diodes $pin] <= $limit} continue
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

# Signal nets with two pins or more, one of them inside the core, that have
# no wire. A pad's port net joins only pad, bond pad and port, and is never
# routed.
proc unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set pins [expr {[llength [$net getBTerms]] + [llength [$net getITerms]]}]
    set inner 0
    foreach pin [$net getITerms] {
      if {![regexp {^(PAD|COVER)} [[[$pin getInst] getMaster] getType]]} {
        incr inner
      }
    }
    if {$pins >= 2 && $inner > 0} {
      lappend nets $net
    }
  }
  return $nets
}

set before [worst_slacks]
set setup_misses [missed_endpoints max $ECO_SETUP_MARGIN]
set hold_misses [missed_endpoints min $ECO_HOLD_MARGIN]
set limit_pins [limit_violations]
set unrouted [unrouted_nets]
puts "Endpoints under the setup margin of $ECO_SETUP_MARGIN ns: $setup_misses"
puts "Endpoints under the hold margin of $ECO_HOLD_MARGIN ns: $hold_misses"
puts "Pins over a slew, capacitance or fanout limit, pads aside: [llength $limit_pins] [lrange $limit_pins 0 9]"
puts "Nets without a route: [llength $unrouted]"

# Slack before and after, and the result lines that the route target prints
proc report_result {summary before after} {
  puts "ECO result: $summary"
  puts [format "  %-12s %9s %9s %9s %9s" scene "setup" "after" "hold" "after"]
  foreach {scene corner} $::scene_corners {
    puts [format "  %-12s %9.3f %9.3f %9.3f %9.3f" $scene \
      [dict get $before $scene max] [dict get $after $scene max] \
      [dict get $before $scene min] [dict get $after $scene min]]
  }
}

if {$setup_misses == 0 && $hold_misses == 0 && [llength $limit_pins] == 0 && [llength $unrouted] == 0} {
  # Nothing to repair: the input layout is the final one, wires and all
  write_stage 13_eco
  write_db $RESULTS_DIR/final.odb
  write_def $RESULTS_DIR/final.def
  write_verilog $RESULTS_DIR/final.v
  foreach suffix {spef slow.spef typ.spef fast.spef} {
    file copy -force $input.$suffix $RESULTS_DIR/final.$suffix
    file mtime $RESULTS_DIR/final.$suffix [clock seconds]
  }
  report_result "nothing to repair, the layout and its routing are unchanged" $before $before
  exit
}

# Cells and the pins of each net before the repairs
proc cell_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
proc net_pins {} {
  set nets {}
  foreach net [$::block getNets] {
    set pins [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Repairs. Filler cells make room first, while the decap cells stay, which
# remove_fillers would take too. The port nets carry no wire and stay as
# they are.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "Filler cells removed: $fillers"
set cells_before [cell_state]
set nets_before [net_pins]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Each repair runs only for what it mends, since repair_design also buffers
# nets against crosstalk and hold repair pads ends that already meet the
# margin, which no limit asks for
global_route -start_incremental
if {[llength $limit_pins] > 0} {
  repair_design
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_pin_swap
}
if {[missed_endpoints min $ECO_HOLD_MARGIN] > 0} {
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
}

# New and resized cells are legalized, every other cell is held in place
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $name ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $state 3]
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && $name ni $resized
      && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
global_route -end_incremental

# Nets whose pins changed, or whose cells changed or moved, lose their wires
# and are routed again with those that had none
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $added $resized $moved] {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net $unrouted {
  dict set touched [$net getName] 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cells added [llength $added], removed [llength $removed], resized [llength $resized],\
  moved [llength $moved], nets routed again [dict size $touched]"

set_thread_count $DETAILED_ROUTE_THREADS
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $RESULTS_DIR/13_eco_drc.rpt -droute_end_iter $DETAILED_ROUTE_END_ITER -verbose 1
set_thread_count $::env(NUM_CORES)
puts "Router violations: [detailed_route_num_drvs]"

filler_placement -prefix FILLER_ $FILL_CELLS
global_connect
check_placement -verbose

write_stage 13_eco
write_db $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

# Checks of the changed layout
drt::check_drc -output_file $RESULTS_DIR/13_eco_check.rpt
set drc_file [open $RESULTS_DIR/13_eco_check.rpt]
puts "Router's check: [regexp -all {violation type} [read $drc_file]] violations"
close $drc_file
check_antennas -report_file $RESULTS_DIR/13_eco_antenna.rpt
report_design_area

# Timing of the final layout, every mode and corner
extract_routed $RESULTS_DIR/final
read_routed $RESULTS_DIR/final
report_corners "Routed, after the ECO"
set after [worst_slacks]
puts "Endpoints under the setup margin after the ECO: [missed_endpoints max $ECO_SETUP_MARGIN]"
puts "Endpoints under the hold margin after the ECO: [missed_endpoints min $ECO_HOLD_MARGIN]"
puts "Pins over a limit after the ECO, pads aside: [llength [limit_violations]]"
report_result "[llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, [dict size $touched] nets routed again" $before $after
