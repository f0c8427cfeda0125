# Global routing of shingle, repairs on its wires, antenna repair and decap

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The macros' abstracts give no antenna values, so the router cannot see the
# gates behind their inputs or judge the nets they drive. Every macro input
# driven by logic gets a diode at its pin, and every gate that a macro drives
# a diode beside it. Tie nets need none.
set macro_diodes 0
proc add_macro_diode {net x y} {
  set name ${::MACRO_DIODE_PREFIX}$::macro_diodes
  make_instance $name $::ANTENNA_DIODE
  set diode [$::block findInst $name]
  [$diode findITerm $::ANTENNA_DIODE_PIN] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::macro_diodes
}
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$pin isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $TIE_CELLS} continue
      add_macro_diode $net {*}[centre_of [$pin getBBox]]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
          add_macro_diode $net {*}[centre_of [[$load getInst] getBBox]]
        }
      }
    }
  }
}
puts "Antenna diodes at macro pins: $macro_diodes"
global_connect
detailed_placement
check_placement -verbose

# Signals on Metal2 to Metal5, Metal1 for pin access only
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Pin access: Metal2 and Metal3 are held back over the rows only. The halos
# and channel mouths beside the macros hold no pin, and a reserve there took
# the tracks that the buses need to pass the bank corners.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set row_areas {}
dict for {span heights} $row_spans {
  lassign $span x0 x1
  set heights [lsort -integer -index 0 $heights]
  lassign [lindex $heights 0] y0 y1
  foreach height [lrange $heights 1 end] {
    lassign $height bottom top
    if {$bottom > $y1} {
      lappend row_areas [list $x0 $y0 $x1 $y1]
      set y0 $bottom
    }
    set y1 [expr {max($y1, $top)}]
  }
  lappend row_areas [list $x0 $y0 $x1 $y1]
}

# Placement blockages hold no cell, so no pin access either
proc cut_area {area hole} {
  lassign $area x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $area]
  }
  set pieces {}
  if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
  set mx0 [expr {max($x0, $hx0)}]
  set mx1 [expr {min($x1, $hx1)}]
  if {$hy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $mx0 $hy1 $mx1 $y1] }
  return $pieces
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set hole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set cut {}
  foreach area $row_areas {
    lappend cut {*}[cut_area $area $hole]
  }
  set row_areas $cut
}
foreach area $row_areas {
  set area_um [lmap value $area {expr {double($value) / $dbu}}]
  foreach {layer adjustment} $GRT_ROW_ADJUSTMENTS {
    set_global_routing_region_adjustment $area_um -layer $layer -adjustment $adjustment
  }
}
puts "Pin access reserve over [llength $row_areas] row areas: $GRT_ROW_ADJUSTMENTS"

# The router accepts a route with overflow and only reports it, so its final
# congestion table (printed with -verbose) is read back and any overflow
# stops the stage
proc check_overflow {log step} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
  if {$totals eq {}} {
    error "$step: no congestion table from the router"
  }
  set overflow [lindex $totals end]
  if {$overflow > 0} {
    error "$step ends with an overflow of $overflow tracks, see $::congestion_report"
  }
  puts "$step: no overflow"
}

set congestion_report $RESULTS_DIR/10_congestion.rpt
file delete -force $congestion_report
tee -variable route_log [list global_route -congestion_iterations $GRT_CONGESTION_ITERATIONS \
  -congestion_report_file $congestion_report -verbose]
check_overflow $route_log "Global routing"

estimate_parasitics -global_routing
report_corners "Global routes"

# Repairs on the routed estimates, with the routes of the cells they touch
# updated after legalization
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -allow_setup_violations
detailed_placement
tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion_report -verbose]
check_overflow $route_log "Global routing after repair"
estimate_parasitics -global_routing
report_corners "Global routes, repaired"

# Antennas: diodes where the long wires are
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
check_antennas -report_file $RESULTS_DIR/10_antenna.rpt

# Decap ahead of detailed routing, where the static drop is largest first
analyze_power_grid -net VDD
insert_decap -target_cap $DECAP_TARGET -cells $DECAP_CELLS
global_connect
check_placement -verbose

write_stage 10_global_route
write_guides $RESULTS_DIR/10_global_route.guide

report_design_area
estimate_parasitics -global_routing
report_corners "Global routes, with antenna diodes and decap"
set report $RESULTS_DIR/10_global_route.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
