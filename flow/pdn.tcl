# Power grid of shingle

source [file join [file dirname [info script]] setup.tcl]

# Supply pins: cells, macros (VDDARRAY! is the array supply, on VDD) and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: a ring just inside the pads, joined to them, followpins and a
# top-metal mesh. The core is shorter than the west pads make the die, so the
# ring's offsets from the core differ by side (left, bottom, right, top).
set die [$block getDieArea]
set core [$block getCoreArea]
set db [ord::get_db]
set pad_inner [expr {$IO_SEALRING_OFFSET \
  + double([[$db findMaster $IO_BONDPAD_NAME] getHeight] + [[$db findMaster sg13g2_IOPadIn] getHeight]) / $dbu}]
set ring_depth [expr {2 * $CORE_RING_WIDTH + $CORE_RING_SPACING + $CORE_RING_OFFSET}]
set ring_offsets [lmap gap [list \
  [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  expr {double($gap) / $dbu - $pad_inner - $ring_depth}
}]
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $CORE_RING_WIDTH \
  -spacings $CORE_RING_SPACING -core_offsets $ring_offsets
add_pdn_stripe -grid core_grid -layer Metal1 -width $FOLLOWPIN_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $STRAP_WIDTH -pitch $STRAP_PITCH \
  -offset $STRAP_OFFSET -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $STRAP_WIDTH -pitch $STRAP_PITCH \
  -offset $STRAP_OFFSET -extend_to_core_ring

# The rails reach TopMetal1 through a via stack at every strap crossing. As
# wide as the strap (five cuts), a stack took a third of the vertical tracks
# of its gcell column, where the last overflow of global routing sat, so the
# stacks keep to a few cuts.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $RAIL_VIA_CUTS
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macros: Metal5 straps across their upright Metal4 supply pins, tied up to TopMetal1
set macro_cells [list "^$BANK_MASTER\$" "^$BUFFER_MASTER\$"]
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_cells -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $MACRO_STRAP_WIDTH -pitch $MACRO_STRAP_PITCH \
  -offset $MACRO_STRAP_OFFSET
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# North and south supply pads. pdngen joins the pads to the ring with straps
# along TopMetal2 only, which serves the west and east sides. Here a VDD pad
# gets a TopMetal2 strap from its TopMetal2 rail to the outer ring, and a VSS
# pad a TopMetal1 strap from its inner rail to the inner ring, with via arrays
# there. Each strap keeps clear of the other net's mesh straps.
set tech [$db getTech]
set pad_nets {sg13g2_IOPadVdd {VDD TopMetal2} sg13g2_IOPadVss {VSS TopMetal1}}

# Pieces of the span from x0 to x1 outside every blocked span
proc open_spans {x0 x1 blocked} {
  set spans [list [list $x0 $x1]]
  foreach cut $blocked {
    lassign $cut cut_from cut_to
    set spans [concat {*}[lmap span $spans {
      lassign $span from to
      set pieces {}
      if {$cut_from > $from} { lappend pieces [list $from [expr {min($to, $cut_from)}]] }
      if {$cut_to < $to} { lappend pieces [list [expr {max($from, $cut_to)}] $to] }
      if {$cut_to <= $from || $cut_from >= $to} { set pieces [list $span] }
      list {*}$pieces
    }]]
  }
  return $spans
}

proc free_span {net layer x0 y0 x1 y1 clearance} {
  set blocked {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box yMax] < $y0 || [$box yMin] > $y1} continue
      lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
  return [lindex [lsort -integer -decreasing -command {apply {{a b} {
    expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}
  }}} [open_spans $x0 $x1 $blocked]] 0]
}

# TopMetal1 to TopMetal2 vias of a net that reach into a box
proc ring_vias {net x0 y0 x1 y1} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      lappend found $box
    }
  }
  return $found
}

proc pad_link_via {width height} {
  set block [ord::get_db_block]
  set cut [$::tech findLayer TopVia2]
  set cut_size [$cut getWidth]
  set spacing [$cut getSpacing]
  set enclosure [expr {round(0.5 * $::dbu)}]
  set cols [expr {($width - 2 * $enclosure + $spacing) / ($cut_size + $spacing)}]
  set rows [expr {($height - 2 * $enclosure + $spacing) / ($cut_size + $spacing)}]
  if {$cols < 1 || $rows < 1} {
    return NULL
  }
  set name "pad_link_${cols}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer $cut
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure $enclosure
    }
    $params setNumCutCols $cols
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  return $via
}

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set pad_box [$inst getBBox]
  if {![dict exists $pad_nets $master] || [$pad_box getDX] > [$pad_box getDY]} continue
  lassign [dict get $pad_nets $master] net_name layer_name
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set layer [$tech findLayer $layer_name]
  set south [expr {[$pad_box yMin] < $die_middle}]

  # Rail nearest the core, and the ring wire of the net on this side
  set rail {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {[string toupper [$mterm getName]] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set shape [$box getBox]
        [$inst getTransform] apply $shape
        set depth [expr {$south ? [$shape yMax] : -[$shape yMin]}]
        if {$rail eq "" || $depth > [lindex $rail 0]} {
          set rail [list $depth [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$pad_box yMin] + [$pad_box yMax]) / 2)}]
      if {$ring eq "" || $distance < [lindex $ring 0]} {
        set ring [list $distance [$box yMin] [$box yMax]]
      }
    }
  }
  lassign $rail depth rail_x0 rail_y0 rail_x1 rail_y1
  lassign $ring distance ring_y0 ring_y1
  set y0 [expr {$south ? $rail_y0 : $ring_y0}]
  set y1 [expr {$south ? $ring_y1 : $rail_y1}]
  set clearance [expr {2 * [$layer getSpacing]}]
  lassign [free_span $other $layer [expr {$rail_x0 + 5 * $dbu}] $y0 [expr {$rail_x1 - 5 * $dbu}] $y1 $clearance] x0 x1
  if {$x1 - $x0 < 10 * $dbu} {
    error "[$inst getName]: no room for a strap to the ring"
  }

  # The strap's end on the ring is one ring spacing (2 um) from the other
  # net's ring, and the kit's rule TM2.bR wants 5 um beside a wide line over
  # a run of more than 50 um. A VDD strap is therefore kept to 40 um across,
  # centred on its span, so its run along the VSS ring stays below 50 um even
  # with the rule's corner reach (4.6 um a side at 2 um).
  set strap_limit [expr {40 * $dbu}]
  if {$layer_name eq "TopMetal2" && $x1 - $x0 > $strap_limit} {
    set middle [expr {($x0 + $x1) / 2}]
    set x0 [expr {$middle - $strap_limit / 2}]
    set x1 [expr {$x0 + $strap_limit}]
  }

  # The ring already has a via wherever a mesh strap of the net crosses it.
  # An array laid over one breaks the TopVia2 short and spacing rules, so the
  # arrays fill only the gaps between those vias, one cut spacing clear.
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  set arrays 0
  set shared 0
  if {$layer_name eq "TopMetal1"} {
    set cut_spacing [[$tech findLayer TopVia2] getSpacing]
    set blocked {}
    foreach box [ring_vias $net $x0 $ring_y0 $x1 $ring_y1] {
      lappend blocked [list [expr {[$box xMin] - $cut_spacing}] [expr {[$box xMax] + $cut_spacing}]]
      incr shared
    }
    foreach span [open_spans $x0 $x1 $blocked] {
      lassign $span from to
      set via [pad_link_via [expr {$to - $from}] [expr {$ring_y1 - $ring_y0}]]
      if {$via eq "NULL"} continue
      odb::dbSBox_create $swire $via [expr {($from + $to) / 2}] [expr {($ring_y0 + $ring_y1) / 2}] STRIPE
      incr arrays
    }
    if {$arrays + $shared == 0} {
      error "[$inst getName]: no via from its strap to the ring"
    }
  }
  puts [format "  pad strap %-20s %s %.1f..%.1f, %d via arrays, %d ring vias" [$inst getName] $layer_name \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $arrays $shared]
}

# Links wider than the slot width, split here where the settings ask for it
if {$PAD_LINK_SPLIT} {
  source [file join [file dirname [info script]] pad_links.tcl]
}

# Every supply pin of a macro or pad on its net, and both rails joined up.
# Pad supply pins are named after their nets in lower case.
set unconnected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} continue
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$master isBlock]} {
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    } else {
      set wanted [string toupper [[$iterm getMTerm] getName]]
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
if {$unconnected ne {}} {
  error "unconnected supply pins:\n  [join $unconnected "\n  "]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 5_pdn
