# Die, core and rows of shingle

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not in the libraries"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Sizes from the kit
lassign [master_size $BANK_MASTER] bank_width bank_height
lassign [master_size $BUFFER_MASTER] buffer_width buffer_height
lassign [master_size sg13g2_IOPadIn] pad_width pad_depth
lassign [master_size $IO_CORNER_CELL] corner_size
lassign [master_size $IO_BONDPAD_NAME] bondpad_size
lassign [master_size sg13g2_Filler400] io_fill_min
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    set site_width [um [$site getWidth]]
    set row_height [um [$site getHeight]]
  }
}

# Cell area, with every flop counted at the size of its scan twin
set twin [dict create {*}$SCAN_TWINS]
set cell_area 0.0
set macro_area 0.0
set banks 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$name eq $BANK_MASTER} {
      incr banks
    } elseif {$name eq $BUFFER_MASTER} {
      incr buffers
    }
  } elseif {[$master isCore]} {
    if {[dict exists $twin $name]} {
      set master [$db findMaster [dict get $twin $name]]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$banks < 6 || $banks > 10 || $buffers != 2} {
  error "expected 6 to 10 banks and 2 fused buffers, found $banks and $buffers"
}

# Outline from the netlist, the way it was derived at RTL freeze. It is only
# reported: the floorplan takes the frozen outline, so a later netlist moves
# neither the die nor the core.

# Core width: two bank columns with halos, the spine between them, a strip
# of rows at each edge
set core_width [expr {2 * $EDGE_STRIP + 2 * $bank_width + 4 * $MACRO_HALO + $SPINE_WIDTH}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Core height: utilization, but never less than the macro stack (buffers,
# their channel, one bank column and the north band)
set column_banks [expr {($banks + 1) / 2}]
set pairs [expr {$column_banks / 2}]
set single [expr {$column_banks % 2}]
set column_height [expr {$pairs * (2 * $bank_height + $PIN_CHANNEL) + ($pairs - 1) * $MACRO_HALO \
  + $single * ($MACRO_HALO + $bank_height + $PIN_CHANNEL)}]
set stack_height [expr {$buffer_height + $BUFFER_CHANNEL + $column_height + $NORTH_BAND_MIN}]
set utilization_height [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0) / $core_width}]
set core_height [expr {max($utilization_height, $stack_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Die height from the west pads: each supply pad gets a filler on both sides
set ring_depth [expr {$IO_SEALRING_OFFSET + $bondpad_size + $pad_depth}]
set west_pads [llength $IO_WEST_PINS]
set west_supply 0
foreach name $IO_WEST_PINS {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] in $IO_SUPPLY_MASTERS} {
    incr west_supply
  }
}
set west_length [expr {$west_pads * $pad_width + 2 * $west_supply * $IO_SUPPLY_GAP}]
set die_height [expr {2 * ($IO_SEALRING_OFFSET + $bondpad_size + $corner_size) + $west_length}]
set die_height [expr {max($die_height, $core_height + 2 * ($ring_depth + $CORE_MARGIN))}]
set die_height [expr {ceil($die_height / $io_fill_min) * $io_fill_min}]
set die_width [expr {$core_width + 2 * ($ring_depth + $CORE_MARGIN)}]
set die_width [expr {ceil($die_width / $io_fill_min) * $io_fill_min}]

puts "Floorplan derivation from this netlist"
puts [format "  cell area after scan swap   %10.0f um2" $cell_area]
puts [format "  macro area (%d banks, %d buffers) %10.0f um2" $banks $buffers $macro_area]
puts [format "  core width  2 x %.0f + 2 x %.2f + 4 x %.0f + %.0f = %.2f um" \
  $EDGE_STRIP $bank_width $MACRO_HALO $SPINE_WIDTH $core_width]
puts [format "  core height at %d%%: (%.0f + %.0f) / %.2f / %.2f = %.1f um" \
  $CORE_UTILIZATION $cell_area $macro_area [expr {$CORE_UTILIZATION / 100.0}] $core_width $utilization_height]
puts [format "  macro stack: %.2f + %.0f + %.2f (%d a column) + %.0f = %.1f um" \
  $buffer_height $BUFFER_CHANNEL $column_height $column_banks $NORTH_BAND_MIN $stack_height]
puts [format "  core        %.2f x %.2f um" $core_width $core_height]
puts [format "  pad ring depth %.0f seal + %.0f bond pad + %.0f pad = %.0f um" \
  $IO_SEALRING_OFFSET $bondpad_size $pad_depth $ring_depth]
puts [format "  die height  2 x (%.0f + %.0f + %.0f corner) + %d x %.0f + %d x 2 x %.0f = %.0f um" \
  $IO_SEALRING_OFFSET $bondpad_size $corner_size $west_pads $pad_width $west_supply $IO_SUPPLY_GAP $die_height]
puts [format "  die width   %.2f + 2 x (%.0f + %.0f) = %.0f um" $core_width $ring_depth $CORE_MARGIN $die_width]

# Frozen outline. Its core must lie on the site and row grid, or the rows
# would be snapped and the outline would move after all.
lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set frozen_width [expr {$core_x1 - $core_x0}]
set frozen_height [expr {$core_y1 - $core_y0}]
foreach {value step} [list $core_x0 $site_width $frozen_width $site_width $core_y0 $row_height $frozen_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "frozen core $CORE_AREA is off the site grid ($site_width x $row_height um)"
  }
}
if {$frozen_height < $stack_height} {
  error [format "the macro stack (%.1f um) does not fit the frozen core height (%.2f um)" $stack_height $frozen_height]
}
set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / ($frozen_width * $frozen_height)}]
puts "Frozen outline"
puts [format "  die         %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_x0 $die_y0]
puts [format "  core        %.2f x %.2f um at (%.2f, %.2f)" $frozen_width $frozen_height $core_x0 $core_y0]
puts [format "  utilization %.1f%% of the frozen core, against %d%%" $frozen_utilization $CORE_UTILIZATION]
puts [format "  macro stack %.1f um, %.1f um below the core height" $stack_height [expr {$frozen_height - $stack_height}]]
if {abs($core_width - $frozen_width) > 1e-6 || abs($core_height - $frozen_height) > 1e-6
    || abs($die_width - ($die_x1 - $die_x0)) > 1e-6 || abs($die_height - ($die_y1 - $die_y0)) > 1e-6} {
  puts "  this netlist alone would give a different outline, and the frozen one is kept"
}

initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA -core_area $CORE_AREA

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1
make_tracks TopMetal2

write_stage 1_floorplan
