# Supply pad links split below the TopMetal slot width, on the open database

set tech [ord::get_db_tech]

# The kit asks for slots in TopMetal wider than 30 um (Slt.c). Each link is
# drawn again as pieces of at most 25 um, so that its joins with the pad rail
# and the ring stay clear of the rule too. A TopMetal2 piece is wider than
# 5 um and runs over 50 um, which TM2.bR spaces by 5 um.
set slot_width [expr {30 * $dbu}]
set piece_limit [expr {25 * $dbu}]
set piece_gaps [dict create TopMetal1 [expr {3 * $dbu}] TopMetal2 [expr {6 * $dbu}]]
set grid [$tech getManufacturingGrid]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc snap {value} {
  return [expr {($value / $::grid) * $::grid}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Supply pads and the links that leave them
set links {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} continue
  set pad_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {![overlaps $box [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]} continue
        if {[$box getDX] <= $slot_width || [$box getDY] <= $slot_width} continue
        lappend links [list $inst $net $swire $box]
      }
    }
  }
}
puts "Pad links wider than [um $slot_width] um: [llength $links]"
if {$links eq {}} {
  error "no pad link needs a slot: nothing to clean up"
}

# Pieces of the span x0..x1 with their gaps away from the net's own shapes
proc split_span {x0 x1 gap keep_inside} {
  set width [expr {$x1 - $x0}]
  set count [expr {int(ceil(double($width + $gap) / ($::piece_limit + $gap)))}]
  set piece [expr {double($width - ($count - 1) * $gap) / $count}]
  set gaps {}
  for {set k 1} {$k < $count} {incr k} {
    set start [snap [expr {round($x0 + $k * $piece + ($k - 1) * $gap)}]]
    foreach range $keep_inside {
      lassign $range from to
      if {$start < $to + $gap && $start + $gap > $from - $gap} {
        set start [expr {$start < ($from + $to) / 2 ? [snap [expr {$from - 2 * $gap}]] : [snap [expr {$to + $gap}]]}]
      }
    }
    lappend gaps $start
  }
  set pieces {}
  set from $x0
  foreach start $gaps {
    lappend pieces [list $from $start]
    set from [expr {$start + $gap}]
  }
  lappend pieces [list $from $x1]
  foreach range $pieces {
    lassign $range from to
    if {$to - $from > $::slot_width - 2 * $::dbu || $to - $from < 2 * $gap} {
      error "span [um $x0]..[um $x1]: piece [um $from]..[um $to] out of range"
    }
  }
  return $pieces
}

proc link_via {width height} {
  set cut [$::tech findLayer TopVia2]
  set cut_size [$cut getWidth]
  set spacing [$cut getSpacing]
  set enclosure [expr {round(0.5 * $::dbu)}]
  set columns [expr {($width - 2 * $enclosure + $spacing) / ($cut_size + $spacing)}]
  set rows [expr {($height - 2 * $enclosure + $spacing) / ($cut_size + $spacing)}]
  if {$columns < 1 || $rows < 1} {
    return NULL
  }
  set name "pad_link_${columns}x${rows}"
  set via [$::block findVia $name]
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
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $::block $name]
    $via setViaParams $params
  }
  return $via
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Each link again as pieces
set report {}
foreach link $links {
  lassign $link inst net swire box
  set layer [$box getTechLayer]
  set layer_name [$layer getName]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set pad_box [$inst getBBox]
  if {[$pad_box getDX] > [$pad_box getDY]} {
    error "[$inst getName]: a link of a west or east pad is not handled"
  }
  if {![dict exists $piece_gaps $layer_name]} {
    error "[$inst getName]: no piece gap for $layer_name"
  }
  set gap [dict get $piece_gaps $layer_name]

  # The link's own wire holds the link and its vias alone
  set old_vias 0
  foreach other [$swire getWires] {
    if {$other eq $box} continue
    if {![$other isVia] || ![overlaps $other $x0 $y0 $x1 $y1]} {
      error "[$inst getName]: the link's wire holds other shapes"
    }
    incr old_vias
  }

  # Narrow shapes of the net that cross the link stay inside one piece
  set keep_inside {}
  set rings {}
  set ring_vias {}
  foreach other_wire [$net getSWires] {
    if {$other_wire eq $swire} continue
    foreach other [$other_wire getWires] {
      if {![overlaps $other $x0 $y0 $x1 $y1]} continue
      if {[$other isVia]} {
        if {[via_layers $other] eq {TopMetal1 TopMetal2}} {
          lappend ring_vias $other
        }
        continue
      }
      if {[$other xMin] <= $x0 && [$other xMax] >= $x1} {
        if {[$other getWireShapeType] eq "RING" && [[$other getTechLayer] getName] ne $layer_name} {
          lappend rings $other
        }
        continue
      }
      if {[[$other getTechLayer] getName] eq $layer_name} {
        lappend keep_inside [list [$other xMin] [$other xMax]]
      }
    }
  }
  set pieces [split_span $x0 $x1 $gap $keep_inside]

  # New wire: pieces, and via arrays to a ring on the other TopMetal
  # between the ring's own vias. An array's centre goes on the
  # manufacturing grid, or its cuts fall between grid points.
  set new_wire [odb::dbSWire_create $net ROUTED]
  foreach range $pieces {
    lassign $range from to
    odb::dbSBox_create $new_wire $layer $from $y0 $to $y1 STRIPE
  }
  set arrays 0
  set cut_spacing [[$tech findLayer TopVia2] getSpacing]
  foreach ring $rings {
    if {$layer_name ne "TopMetal1"} {
      error "[$inst getName]: a ring below the link is not handled"
    }
    set blocked {}
    foreach via $ring_vias {
      if {![overlaps $via $x0 [$ring yMin] $x1 [$ring yMax]]} continue
      lappend blocked [list [expr {[$via xMin] - $cut_spacing}] [expr {[$via xMax] + $cut_spacing}]]
    }
    foreach range $pieces {
      lassign $range from to
      set spans [list [list $from $to]]
      foreach cut $blocked {
        lassign $cut cut_from cut_to
        set spans [concat {*}[lmap span $spans {
          lassign $span a b
          if {$cut_to <= $a || $cut_from >= $b} {
            list $span
          } else {
            set parts {}
            if {$cut_from > $a} { lappend parts [list $a $cut_from] }
            if {$cut_to < $b} { lappend parts [list $cut_to $b] }
            list {*}$parts
          }
        }]]
      }
      foreach span $spans {
        lassign $span a b
        set via [link_via [expr {$b - $a}] [expr {[$ring yMax] - [$ring yMin]}]]
        if {$via eq "NULL"} continue
        set x [snap [expr {($a + $b) / 2}]]
        set y [snap [expr {([$ring yMin] + [$ring yMax]) / 2}]]
        odb::dbSBox_create $new_wire $via $x $y STRIPE
        incr arrays
      }
    }
  }
  if {$rings ne {} && $arrays == 0} {
    error "[$inst getName]: no via from the link to its ring"
  }
  odb::dbSWire_destroy $swire

  set widths [lmap range $pieces { um [expr {[lindex $range 1] - [lindex $range 0]}] }]
  set metal [expr {[tcl::mathop::+ {*}[lmap range $pieces { expr {[lindex $range 1] - [lindex $range 0]} }]]}]
  lappend report [list [$inst getName] [$net getName] $layer_name [um $x0] [um $x1] [um $y0] [um $y1] \
    [um [expr {$x1 - $x0}]] [llength $pieces] [join $widths /] [um $gap] [um $metal] $old_vias $arrays]
}

puts [format "%-18s %-4s %-10s %17s %17s %7s %6s %-16s %5s %7s %9s" \
  pad net layer "x (um)" "y (um)" width pieces "piece widths" gap metal "via arrays"]
foreach row [lsort -index 0 $report] {
  lassign $row pad net layer x0 x1 y0 y1 width count widths gap metal old_vias arrays
  puts [format "%-18s %-4s %-10s %17s %17s %7s %6d %-16s %5s %7s %4d->%-4d" \
    $pad $net $layer "$x0..$x1" "$y0..$y1" $width $count $widths $gap $metal $old_vias $arrays]
}

# No supply shape over a pad is left wider than the slot rule allows
set left {}
foreach link $links {
  lassign $link inst net
  set pad_box [$inst getBBox]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![overlaps $box [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]} continue
      if {[$box getDX] > $slot_width - 2 * $dbu && [$box getDY] > $slot_width - 2 * $dbu} {
        lappend left "[$inst getName] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
}
if {$left ne {}} {
  error "links still wider than the slot rule:\n  [join $left "\n  "]"
}
check_power_grid -net VDD
check_power_grid -net VSS
