# Global placement of shingle

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Queries
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc guide_region {name x0 y0 x1 y1 insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "  region %-12s %7.1f %7.1f %7.1f %7.1f %6d cells" $name \
    [expr {$x0 / $::dbu}] [expr {$y0 / $::dbu}] [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}] [llength $insts]]
}

# Registers within three cells of a pad's core-side pin: forwards through the
# loads of an input pad (data pins only), backwards through the drivers of an
# output pad
proc pad_registers {pad_pin forward} {
  set found {}
  set nets [list [$pad_pin getNet]]
  for {set depth 0} {$depth < 3 && $nets ne {}} {incr depth} {
    set cells {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {[$pin getInst] eq [$pad_pin getInst]} continue
        set inst [$pin getInst]
        if {$forward && [$pin isInputSignal]} {
          if {[is_register $inst] && [[$pin getMTerm] getName] ne "D"} continue
          lappend cells $inst
        } elseif {!$forward && [$pin isOutputSignal]} {
          lappend cells $inst
        }
      }
    }
    set nets {}
    foreach inst $cells {
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach pin [$inst getITerms] {
        set next [expr {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]}]
        if {$next && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $found
}

proc place_at_pin {inst pin_box facing_up} {
  global block dbu halo occupied
  set master [$inst getMaster]
  set width [$master getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + $width} continue
    if {$facing_up && [$box yMin] < [$pin_box yMax] + $halo} continue
    if {!$facing_up && [$box yMax] > [$pin_box yMin] - $halo} continue
    lappend candidates [list [expr {abs([$box yMin] - [$pin_box yMin])}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set right [expr {$left + $width}]
    set key [$box yMin]
    set free 1
    foreach span [expr {[info exists occupied($key)] ? $occupied($key) : {}}] {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
      }
    }
    if {$free} {
      lappend occupied($key) [list $left $right]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row for [$inst getName] at its macro pin"
}

proc registers_behind {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[llength [$inst getITerms]] <= 4} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$pin getNet]]
        }
      }
    }
  }
  return $found
}

# Capture registers: each register loaded by a macro output goes into the
# first free row beyond the halo, at its pin, and is held there through
# placement. The read data then has its whole wire budget for the hop from
# the pin, and the register its full cycle onward to the spine.
set halo [expr {$MACRO_HALO * $dbu}]
set pin_registers {}
set macro_captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} continue
    foreach register [registers_behind [$pin getNet]] {
      place_at_pin $register [$pin getBBox] $facing_up
      lappend pin_registers $register
      dict lappend macro_captures [$inst getName] $register
    }
  }
}
puts "Capture registers: [llength $pin_registers] at their macro pins"

# BIST comparators: the mbist gates between one macro's capture registers and
# its fail-map register. Bound to the north band, they drew all 384 capture
# bits up the spine and the column edges, the most crowded vertical routing
# of the core. They are placed freely instead, which puts each one where its
# macro's capture word enters the spine on its way to the sort networks.
proc comparator_gates {registers} {
  set found {}
  set nets {}
  foreach register $registers {
    foreach output [$register getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [is_register $inst] || $inst in $found} continue
        if {![string match u_core/u_mbist/* [plain_name $inst]]} continue
        lappend found $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set comparator_macros {}
dict for {macro registers} $macro_captures {
  foreach inst [comparator_gates $registers] {
    dict lappend comparator_macros $inst $macro
  }
}
set comparators [dict keys [dict filter $comparator_macros script {inst macros} {
  expr {[llength $macros] == 1}
}]]
puts "BIST comparator gates out of the north band: [llength $comparators]"

# Regions where timing alone does not follow the floorplan: the event
# capture registers in the west strip with the FIFO in the north-west corner,
# the control units in the north band, readout and sequencer between the fused
# buffers and the east pads, and the output registers at the east pads. The
# bank slices find their channels unaided.
set core [$block getCoreArea]
set strip [expr {$EDGE_STRIP * $dbu}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set bank_top [$core yMin]
set left_column_right [$core xMin]
set buffer_top [$core yMin]
set buffer_right [$core xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $BANK_MASTER} {
    set bank_top [expr {max($bank_top, [$box yMax])}]
    if {[$box xMax] < $middle} {
      set left_column_right [expr {max($left_column_right, [$box xMax])}]
    }
  } else {
    set buffer_top [expr {max($buffer_top, [$box yMax])}]
    set buffer_right [expr {max($buffer_right, [$box xMax])}]
  }
}

# Registers at the pads, forwarded clocks left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set event_registers {}
set output_registers {}
foreach pad [$block getInsts] {
  set pad_box [$pad getBBox]
  if {![[$pad getMaster] isPad] || [$pad_box getDX] < [$pad_box getDY]} continue
  set bond_pin [$pad findITerm pad]
  if {$bond_pin eq "NULL" || [$bond_pin getNet] eq "NULL"} continue
  if {[[$bond_pin getNet] getName] in $clock_ports} continue
  set from_pad [$pad findITerm p2c]
  set to_pad [$pad findITerm c2p]
  if {[$pad_box xMax] < $middle && $from_pad ne "NULL"} {
    lappend event_registers {*}[pad_registers $from_pad 1]
  } elseif {[$pad_box xMin] > $middle && $to_pad ne "NULL"} {
    lappend output_registers {*}[pad_registers $to_pad 0]
  }
}
set event_registers [lsort -unique $event_registers]
set output_registers [lsort -unique $output_registers]

# Always-on group: the registers and clock gates on the core clock's own
# net, which keep a running clock in idle. They go beside the clock's entry
# so that the trunk ahead of the gates stays short. The output clock's
# divider keeps its place near the east pads, since its registers time the
# forwarded clock.
set always_on {}
if {$ALWAYS_ON_REGION ne {}} {
  set clock_net ""
  foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad]} continue
    set bond_pin [$pad findITerm pad]
    if {$bond_pin eq "NULL" || [$bond_pin getNet] eq "NULL"} continue
    if {[[$bond_pin getNet] getName] eq $ALWAYS_ON_CLOCK} {
      set clock_net [[$pad findITerm p2c] getNet]
    }
  }
  if {$clock_net eq ""} {
    error "no pad for the always-on clock $ALWAYS_ON_CLOCK"
  }
  foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
    if {$inst in $pin_registers || [regexp $ALWAYS_ON_EXCLUDE [plain_name $inst]]} continue
    lappend always_on $inst
  }
}

set units {north_west {} north_band {} south_east {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || $inst in $pin_registers || $inst in $comparators} continue
  if {$inst in $event_registers || $inst in $output_registers || $inst in $always_on} continue
  set name [plain_name $inst]
  if {[regexp {^u_core/u_ev_rx/} $name]} {
    dict lappend units north_west $inst
  } elseif {[regexp {^u_core/u_(spi_slave|ctrl_regs|mbist)/} $name]} {
    dict lappend units north_band $inst
  } elseif {[regexp {^u_core/u_(readout|shot_seq)/} $name]} {
    dict lappend units south_east $inst
  }
}

puts "Placement guidance"
set north_bottom [expr {$bank_top + $halo}]
set west_edge [expr {[$core xMin] + $strip}]
set east_edge [expr {[$core xMax] - $strip}]
set column_edge [expr {$left_column_right + $halo}]
guide_region west_strip [$core xMin] [$core yMin] $west_edge [$core yMax] $event_registers
guide_region east_strip $east_edge [$core yMin] [$core xMax] [$core yMax] $output_registers
guide_region north_west $west_edge $north_bottom $column_edge [$core yMax] [dict get $units north_west]
guide_region north_band $column_edge $north_bottom $east_edge [$core yMax] [dict get $units north_band]
guide_region south_east [expr {$buffer_right + $halo}] [$core yMin] $east_edge \
  [expr {$buffer_top + $BUFFER_CHANNEL * $dbu - $halo}] [dict get $units south_east]
if {$always_on ne {}} {
  lassign $ALWAYS_ON_REGION x0 y0 x1 y1
  guide_region always_on [expr {$x0 * $dbu}] [expr {$y0 * $dbu}] [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] $always_on
}

# The mouth of the channel above the fused buffers, at the buffers' east
# edge, carries the buses between the south-east units and the peak engine.
# Cells placed there take the Metal3 tracks that those buses need, so the
# last stretch of the channel can be kept free of them, above the registers
# held at the buffers' pins.
# Its sides lie on the site grid, so that filler closes the rows beside it.
if {$CHANNEL_MOUTH_KEEPOUT > 0} {
  set first_row [lindex [$block getRows] 0]
  set grid_origin [[$first_row getBBox] xMin]
  set grid [[$first_row getSite] getWidth]
  set mouth_left [expr {$buffer_right - round($CHANNEL_MOUTH_KEEPOUT * $dbu)}]
  set mouth_left [expr {$grid_origin + (($mouth_left - $grid_origin) / $grid) * $grid}]
  set mouth_right [expr {$buffer_right + $halo}]
  set mouth_right [expr {$grid_origin + (($mouth_right - $grid_origin + $grid - 1) / $grid) * $grid}]
  set mouth_bottom $buffer_top
  set mouth_top [expr {$buffer_top + round($BUFFER_CHANNEL * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $mouth_left || [$box xMin] >= $mouth_right} continue
    if {[$box yMax] <= $mouth_bottom || [$box yMin] >= $mouth_top} continue
    set mouth_bottom [expr {max($mouth_bottom, [$box yMax])}]
  }
  set mouth [list $mouth_left $mouth_bottom $mouth_right $mouth_top]
  odb::dbBlockage_create $block {*}$mouth
  puts [format "  keep-out     %7.1f %7.1f %7.1f %7.1f" {*}[lmap value $mouth {expr {double($value) / $dbu}}]]
}

# Timing-driven placement at the slow corner
set placer_options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend placer_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend placer_options -routability_driven
}
global_placement {*}$placer_options

# Scan chains by location
if {$SCAN_STITCH_TCL ne ""} {
  source $SCAN_STITCH_TCL
}

write_stage 6_global_place

# Netlist for the equivalence check, without the cells of the pad ring that
# carry no logic
write_verilog -remove_cells [list $IO_BONDPAD_NAME $IO_CORNER_CELL {*}$IO_FILLER_CELLS] \
  $RESULTS_DIR/6_global_place.v
