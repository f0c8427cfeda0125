# Placed layout and flow settings against the floorplan and scan plan

source [file join [file dirname [info script]] .. flow settings.tcl]

# Figures of the plan. The core was sized on the netlist with its scan flops,
# and placement repairs may add up to the growth allowance. The outline (um,
# origin included) was frozen at RTL freeze.
set plan_utilization 54.0
set plan_utilization_growth 6.0
set plan_die {0 0 2692 2888}
set plan_core {360.48 468.72 2331.84 2422.98}
set plan_halo 20.0
set plan_edge_strip 60.0
set plan_spine {300.0 400.0}
set plan_channel {90.0 110.0}
set plan_capture_distance 75.0
set plan_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set plan_scan_chains 8
set plan_supply_gap 2.0
set plan_sides {
  west  {28 {ev_clk ev_valid ev_data*} {VDD 1 VSS 1 IOVDD 0 IOVSS 0}}
  east  {27 {out_clk out_valid out_frame out_data* shot_start laser_trig} {VDD 1 VSS 1 IOVDD 2 IOVSS 2}}
  north {12 {clk rst_n test_mode scan_en spi_sclk spi_cs_n spi_mosi spi_miso} {VDD 1 VSS 1 IOVDD 1 IOVSS 1}}
  south {8 {} {VDD 3 VSS 3 IOVDD 1 IOVSS 1}}
}

# A derivative's own figures, read over these
if {[info exists ::env(PLAN_FILE)] && $::env(PLAN_FILE) ne {}} {
  source $::env(PLAN_FILE)
}

set failures 0
proc check {passed message} {
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
check [expr {$CORE_UTILIZATION == $plan_utilization}] "core sized at $CORE_UTILIZATION% utilization"
check [expr {$MACRO_HALO == $plan_halo}] "macro halo $MACRO_HALO um"
check [expr {$EDGE_STRIP == $plan_edge_strip}] "edge strips $EDGE_STRIP um"
check [expr {$PIN_CHANNEL >= [lindex $plan_channel 0] && $PIN_CHANNEL <= [lindex $plan_channel 1]}] \
  "pin channel $PIN_CHANNEL um"
set low [lsearch $plan_signal_layers $MIN_ROUTING_LAYER]
set high [lsearch $plan_signal_layers $MAX_ROUTING_LAYER]
check [expr {$low >= 0 && $high == [llength $plan_signal_layers] - 1}] \
  "signal layers $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
check [expr {$SCAN_CHAINS == $plan_scan_chains}] "$SCAN_CHAINS scan chains"

# Frozen outline, in the settings and in the layout
proc same_box {box plan} {
  foreach value $box planned $plan {
    if {abs($value - $planned) > 0.0005} {
      return 0
    }
  }
  return 1
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
check [same_box $DIE_AREA $plan_die] "die setting $DIE_AREA, frozen $plan_die"
check [same_box $CORE_AREA $plan_core] "core setting $CORE_AREA, frozen $plan_core"
check [same_box [box_um $die] $plan_die] "die [box_um $die], frozen $plan_die"
check [same_box [box_um $core] $plan_core] "core [box_um $core], frozen $plan_core"

# Die and utilization
check [expr {[$die dy] > [$die dx]}] [format "die %.0f x %.0f um, taller than wide" [um [$die dx]] [um [$die dy]]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isCore] && [$master getType] ne "CORE_SPACER") || [$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
check [expr {$utilization >= $plan_utilization - 1.0 && $utilization <= $plan_utilization + $plan_utilization_growth}] \
  [format "utilization %.1f%% against the plan's %.0f%%, at most %.0f%% with repairs" \
  $utilization $plan_utilization [expr {$plan_utilization + $plan_utilization_growth}]]

# Pads by side
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc side_of {box} {
  if {[$box getDX] > [$box getDY]} {
    return [expr {[$box xMin] < $::die_x ? "west" : "east"}]
  }
  return [expr {[$box yMin] < $::die_y ? "south" : "north"}]
}
set supply_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach side {west east north south} {
  set count($side) 0
  set ports($side) {}
  foreach kind {VDD VSS IOVDD IOVSS} {
    set supply($side,$kind) 0
  }
}
set pad_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || ![string match sg13g2_IOPad* [$master getName]]} continue
  lappend pad_cells $inst
  set side [side_of [$inst getBBox]]
  incr count($side)
  if {[dict exists $supply_kinds [$master getName]]} {
    incr supply($side,[dict get $supply_kinds [$master getName]])
  } else {
    lappend ports($side) [[[$inst findITerm pad] getNet] getName]
  }
}
foreach {side plan} $plan_sides {
  lassign $plan pads patterns supplies
  check [expr {$count($side) == $pads}] "$side side: $count($side) pads"
  set strays {}
  foreach port $ports($side) {
    set matched 0
    foreach pattern $patterns {
      set matched [expr {$matched || [string match $pattern [string map {\\ {}} $port]]}]
    }
    if {!$matched} {
      lappend strays $port
    }
  }
  check [expr {$strays eq {}}] "$side side: signals [llength $ports($side)] of the side's interface $strays"
  foreach {kind number} $supplies {
    check [expr {$supply($side,$kind) == $number}] "$side side: $supply($side,$kind) $kind pads"
  }
}

# A supply pad never abuts another pad
set abutting {}
foreach first $pad_cells {
  set first_supply [dict exists $supply_kinds [[$first getMaster] getName]]
  set a [$first getBBox]
  foreach second $pad_cells {
    if {$first eq $second} continue
    if {!$first_supply && ![dict exists $supply_kinds [[$second getMaster] getName]]} continue
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < $plan_supply_gap * $dbu} {
      lappend abutting [$first getName]
    }
  }
}
check [expr {$abutting eq {}}] "supply pads keep $plan_supply_gap um from other pads [lsort -unique $abutting]"

# Macros: orientation, grid, columns, channels, buffers
set banks {}
set buffers {}
set macros {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {$name eq $BANK_MASTER} {
    lappend banks $inst
  } elseif {$name eq $BUFFER_MASTER} {
    lappend buffers $inst
  }
}
check [expr {[llength $banks] >= 6 && [llength $banks] <= 10 && [llength $buffers] == 2}] \
  "[llength $banks] banks and [llength $buffers] fused buffers"
foreach inst $macros {
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set on_grid [expr {($x - [$die xMin]) % round($TRACK_PITCH_X * $dbu) == 0 && $y % 5 == 0}]
  check [expr {$orient in {R0 MX} && [$inst isFixed] && $on_grid}] \
    "[$inst getName] $orient at [um $x] [um $y], fixed, on the grid"
}

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set columns {}
foreach inst $banks {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
check [expr {[dict size $columns] == 2}] "banks in [dict size $columns] columns"
if {[dict size $columns] == 2} {
  lassign [lsort -integer [dict keys $columns]] left right
  set left_box [[lindex [dict get $columns $left] 0] getBBox]
  set right_box [[lindex [dict get $columns $right] 0] getBBox]
  set spine [expr {[um [$right_box xMin]] - [um [$left_box xMax]] - 2 * $plan_halo}]
  check [expr {$spine >= [lindex $plan_spine 0] - 0.5 && $spine <= [lindex $plan_spine 1] + 0.5}] \
    [format "spine %.1f um" $spine]
  set west_strip [expr {[um [$left_box xMin]] - [um [$core xMin]] - $plan_halo}]
  set east_strip [expr {[um [$core xMax]] - [um [$right_box xMax]] - $plan_halo}]
  check [expr {$west_strip >= $plan_edge_strip - 0.5 && $east_strip >= $plan_edge_strip - 0.5}] \
    [format "edge strips %.1f and %.1f um" $west_strip $east_strip]
  check [expr {abs([llength [dict get $columns $left]] - [llength [dict get $columns $right]]) == 0}] \
    "columns of [llength [dict get $columns $left]] and [llength [dict get $columns $right]] banks"

  # Upwards in a column: an R0 bank over the channel of its pins, an MX bank
  # facing the R0 bank above it across that channel, backs apart by a halo
  foreach x [list $left $right] {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    set below {}
    foreach inst $column {
      set box [$inst getBBox]
      if {$below eq {}} {
        set floor [$core yMin]
        foreach other $macros {
          set o [$other getBBox]
          if {$other ne $inst && [$o yMax] <= [$box yMin] && [$o xMax] > [$box xMin] && [$o xMin] < [$box xMax]} {
            set floor [expr {max($floor, [$o yMax])}]
          }
        }
        set gap [expr {[um [$box yMin]] - [um $floor]}]
      } else {
        set gap [expr {[um [$box yMin]] - [um [[$below getBBox] yMax]]}]
      }
      set facing [expr {$below ne {} && [$below getOrient] eq "MX" && [$inst getOrient] eq "R0"}]
      if {$facing || ($below eq {} && [$inst getOrient] eq "R0")} {
        set ok [expr {$gap >= [lindex $plan_channel 0] && ($below eq {} || $gap <= [lindex $plan_channel 1])}]
        check $ok [format "%s pins face a channel of %.1f um" [$inst getName] $gap]
      } elseif {$below ne {}} {
        set backs [expr {[$below getOrient] eq "R0" && [$inst getOrient] eq "MX"}]
        check [expr {$backs && $gap >= $plan_halo - 0.5}] [format "%s back to back at %.1f um" [$inst getName] $gap]
      }
      set below $inst
    }
  }

  set lowest_bank [expr {min([$left_box yMin], [$right_box yMin])}]
  foreach column [dict values $columns] {
    foreach inst $column {
      set lowest_bank [expr {min($lowest_bank, [[$inst getBBox] yMin])}]
    }
  }
  foreach inst $buffers {
    set box [$inst getBBox]
    set centred [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle) < [$box getDX]}]
    check [expr {[$inst getOrient] eq "MX" && $centred && [$box yMax] < $lowest_bank}] \
      "[$inst getName] below the spine, pins up"
  }
}

# Keep-outs: no standard cell within a halo of a macro
set intruders {}
set keep_out [expr {round($plan_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $keep_out && [$box xMin] < [$m xMax] + $keep_out
        && [$box yMax] > [$m yMin] - $keep_out && [$box yMin] < [$m yMax] + $keep_out} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {$intruders eq {}}] "no cell within $plan_halo um of a macro [lrange $intruders 0 4]"

# Capture registers at the macro output pins, also behind repair buffers
proc capture_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[capture_loads [$pin getNet]]
        }
      }
    }
  }
  return $found
}
set far {}
set captured 0
foreach macro $macros {
  foreach pin [$macro getITerms] {
    if {[[$pin getMTerm] getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} continue
    set pin_box [$pin getBBox]
    foreach inst [capture_loads [$pin getNet]] {
      incr captured
      set box [$inst getBBox]
      set dx [expr {([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2}]
      set distance [um [expr {abs($dx) + abs($dy)}]]
      if {$distance > $plan_capture_distance} {
        lappend far [format "%s %.0f" [$inst getName] $distance]
      }
    }
  }
}
check [expr {$captured > 0 && $far eq {}}] \
  "$captured capture registers within $plan_capture_distance um of their macro pins [llength $far] [lrange $far 0 4]"

# Signal layers of ports and wires
set high_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $plan_signal_layers} {
          lappend high_layers "[$net getName]:$layer"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set step [$decoder next]} {$step != $odb::dbWireDecoder_END_DECODE} {set step [$decoder next]} {
    if {$step == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } else {
      continue
    }
    if {$layer ni $plan_signal_layers} {
      lappend high_layers "[$net getName]:$layer"
      break
    }
  }
}
check [expr {$high_layers eq {}}] "signal ports and wires on Metal1 to Metal5 [lrange $high_layers 0 4]"

# Scan: every flop a scan flop, its enable on the scan enable pad through buffers
set plain_flops [dict keys [dict create {*}$SCAN_TWINS]]
set plain {}
set scan_flops 0
set off_enable {}
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[[$driver getMaster] isPad]} {
      return [expr {$inversions % 2 ? {} : [[[$driver findITerm pad] getNet] getName]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return {}
}
set enable_nets {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $plain_flops} {
    lappend plain [$inst getName]
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} continue
  incr scan_flops
  set net [$enable getNet]
  if {$net eq "NULL"} {
    lappend off_enable [$inst getName]
    continue
  }
  if {![dict exists $enable_nets [$net getName]]} {
    dict set enable_nets [$net getName] [scan_source $net]
  }
  if {[dict get $enable_nets [$net getName]] ne $SCAN_ENABLE_PORT} {
    lappend off_enable [$inst getName]
  }
}
check [expr {$plain eq {}}] "no flop without scan [lrange $plain 0 4]"
check [expr {$scan_flops > 0 && $off_enable eq {}}] \
  "$scan_flops scan flops and clock gates enabled from $SCAN_ENABLE_PORT [lrange $off_enable 0 4]"

if {$failures} {
  puts "check_plan: $failures failed"
  exit 1
}
puts "check_plan: all passed"
