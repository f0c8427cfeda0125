# Release 1.1 metal ECO of shingle: RANK held at the median or below, INFO
# revision 2, and scan_en delayed for hold

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# A spare farther than this from the RANK register is out of reach
set reach_um [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : $SPARE_LIMIT}]
set eco_prefix eco1_

# Timing of the release 1.0 layout, from its own parasitics. Beside the four
# modes, scan_en is timed as it changes between shift and capture.
set base [file rootname $::env(INPUT_DB)]
add_routed_scenes
set_mode scan_enable
read_sdc constraints/scan_enable.sdc
set_propagated_clock [all_clocks]
foreach {corner libraries} [list slow $LIB_FILES typ $TYP_LIB_FILES fast $FAST_LIB_FILES] {
  define_scene scan_enable_$corner -mode scan_enable -liberty $libraries
  lappend scene_corners scan_enable_$corner $corner
}
set_mode func
read_routed $base
report_corners "Release 1.0 layout"

proc worst_slacks {{through {}}} {
  set slacks {}
  foreach {scene corner} $::scene_corners {
    foreach kind {max min} {
      set options [list -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
      if {$through ne {}} {
        lappend options -through $through
      }
      set worst [lindex [find_timing_paths {*}$options] 0]
      dict set slacks $scene $kind [expr {$worst eq {} ? "-" : [get_property $worst slack]}]
    }
  }
  return $slacks
}
set before [worst_slacks]

# Cells, places and pins before any change
proc cell_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
set cells_before [cell_state]
set nets_before [net_pins]

# Logic function of a net over source nets, as a truth table with one bit
# for each combination of the sources. The walk goes through combinational
# cells only and fails at any other driver.
proc cell_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set port [get_lib_pins -quiet */$master/$pin]
    if {$port eq {}} {
      error "no Liberty pin $master/$pin"
    }
    dict set ::functions $key [[lindex $port 0] function]
  }
  return [dict get $::functions $key]
}
set functions {}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return {}
}

proc truth_table {net sources {depth 0}} {
  set name [$net getName]
  set count [dict size $sources]
  set mask [expr {(1 << (1 << $count)) - 1}]
  if {[dict exists $sources $name]} {
    set index [dict get $sources $name]
    set table 0
    for {set combination 0} {$combination < (1 << $count)} {incr combination} {
      if {($combination >> $index) & 1} {
        set table [expr {$table | (1 << $combination)}]
      }
    }
    return $table
  }
  set driver [driver_of $net]
  if {$driver eq {} || $depth > 30} {
    error "net $name is not a function of the sources"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    error "net $name comes from the register or macro [$inst getName]"
  }
  set function [cell_function $master [[$driver getMTerm] getName]]
  if {$function eq "0"} {
    return 0
  }
  if {$function eq "1"} {
    return $mask
  }
  set values {}
  foreach input [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
    set input_net [[$inst findITerm $input] getNet]
    if {$input_net eq "NULL"} {
      error "pin [$inst getName]/$input is not connected"
    }
    dict set values $input [truth_table $input_net $sources [expr {$depth + 1}]]
  }
  set expression [string map {! ~ * & + |} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]} expression
  return [expr "([subst $expression]) & $mask"]
}

# Truth table of a rule over source values 0 .. 2^count - 1
proc rule_table {count rule args} {
  set table 0
  for {set value 0} {$value < (1 << $count)} {incr value} {
    if {[apply $rule {*}$args $value]} {
      set table [expr {$table | (1 << $value)}]
    }
  }
  return $table
}

# The register of one bit of a vector. The database keeps the netlist's
# escapes of / and brackets in instance names.
proc register_bit {name bit} {
  if {![regexp {^[A-Za-z0-9_/]+$} $name]} {
    error "register name $name holds more than letters, digits, _ and /"
  }
  set pattern [format {^%s\[%d\]} $name $bit]
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers for $name\[$bit\]"
  }
  return [lindex $found 0]
}

# Output nets of registers, by instance name and bit
proc register_nets {name count} {
  set nets {}
  for {set bit 0} {$bit < $count} {incr bit} {
    dict set nets [[[register_bit $name $bit] findITerm Q] getNet] $bit
  }
  set sources {}
  dict for {net bit} $nets {
    dict set sources [$net getName] $bit
  }
  return $sources
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# RANK write path
# Each bit of rank_q is held by a mux whose feedback input comes from the
# register's own output. Its other data input carries the written value, and
# its function over WR_DATA[3:0] must be 1.0's rule (10 and above stores 9).
set write_data [register_nets u_core/u_spi_slave/wr_data_q 4]
set old_rule {{bit value} {expr {((($value >= 10) ? 9 : $value) >> $bit) & 1}}}
set new_rule {{bit value} {expr {((($value > 4) ? 4 : $value) >> $bit) & 1}}}
set rank_pins {}
set rank_places {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [register_bit u_core/u_ctrl_regs/rank_q $bit]
  lappend rank_places [centre $flop]
  set feedback [[$flop findITerm Q] getNet]
  set net [[$flop findITerm D] getNet]
  set mux {}
  while {$mux eq {}} {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      set mux $inst
    } elseif {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "rank_q\[$bit\] has $master [$inst getName] ahead of its hold mux"
    }
  }
  set write_pin {}
  foreach data {A0 A1} {
    set net [[$mux findITerm $data] getNet]
    set from_output 0
    while {1} {
      if {$net eq $feedback} {
        set from_output 1
        break
      }
      set driver [driver_of $net]
      if {$driver eq {}} break
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    if {!$from_output} {
      lappend write_pin [$mux findITerm $data]
    }
  }
  if {[llength $write_pin] != 1} {
    error "rank_q\[$bit\]: no single write input on [$mux getName]"
  }
  set write_pin [lindex $write_pin 0]
  set table [truth_table [$write_pin getNet] $write_data]
  if {$table != [rule_table 4 $old_rule $bit]} {
    error "rank_q\[$bit\]: [$mux getName]/[[$write_pin getMTerm] getName] does not carry 1.0's rule"
  }
  dict set rank_pins $bit $write_pin
  puts "RANK bit $bit: written through [$mux getName]/[[$write_pin getMTerm] getName] from [[$write_pin getNet] getName]"
}
set rank_x [expr {[tcl::mathop::+ {*}[lmap place $rank_places {lindex $place 0}]] / 4}]
set rank_y [expr {[tcl::mathop::+ {*}[lmap place $rank_places {lindex $place 1}]] / 4}]
puts "RANK register at ([um $rank_x], [um $rank_y]) um"

# INFO revision path
# The read word's bits 8 and 9 each take one decode of the read address.
# INFO (address 1) shares bit 8 with ID (address 0) through the decode of
# addresses 0 and 1, and ID alone sets bit 9. The two decodes change places,
# so that INFO reads revision 2 and ID stays 0x5348.
set read_address [register_nets u_core/u_spi_slave/rd_addr_q 7]
set below_two [rule_table 7 {value {expr {$value < 2}}}]
set address_zero [rule_table 7 {value {expr {$value == 0}}}]

proc cone_pins {net} {
  set pins {}
  set visited {}
  set queue [list $net]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq {}} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend pins $pin
        lappend queue [$pin getNet]
      }
    }
  }
  return $pins
}
proc decode_pins {bit table} {
  set flop [register_bit u_core/u_ctrl_regs/rd_data_q $bit]
  set found {}
  foreach pin [cone_pins [[$flop findITerm D] getNet]] {
    if {[catch {truth_table [$pin getNet] $::read_address} pin_table]} continue
    if {$pin_table == $table} {
      lappend found $pin
    }
  }
  return $found
}
set bit8_pins [decode_pins 8 $below_two]
set bit9_pins [decode_pins 9 $address_zero]
if {[llength $bit8_pins] != 1 || [llength $bit9_pins] != 1} {
  error "read word bits 8 and 9: [llength $bit8_pins] and [llength $bit9_pins] decode inputs, one each expected"
}
set bit8_pin [lindex $bit8_pins 0]
set bit9_pin [lindex $bit9_pins 0]
set below_two_net [$bit8_pin getNet]
set address_zero_net [$bit9_pin getNet]

# Spare cells
# A spare is free while every input sits on a tie cell. The change takes the
# nearest group with a free spare of every kind it needs, so that it leaves
# the other groups whole, and none beyond reach.
proc free_spares {x y} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_(inv|nand2|nor2|a21oi|mux2)_\d+$} [$inst getName] -> group kind]} continue
    if {[dict exists $::taken [$inst getName]]} continue
    set free 1
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set net [$pin getNet]
      set driver [expr {$net eq "NULL" ? {} : [driver_of $net]}]
      if {$driver eq {} || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set free 0
      }
    }
    if {$free} {
      lassign [centre $inst] cell_x cell_y
      dict set spares $group $kind [list $inst [expr {hypot($cell_x - $x, $cell_y - $y)}]]
    }
  }
  return $spares
}
proc take_group {kinds x y reach what} {
  set best {}
  dict for {group cells} [free_spares $x $y] {
    set distance 0
    foreach kind $kinds {
      if {![dict exists $cells $kind]} {
        set distance -1
        break
      }
      set distance [expr {max($distance, [lindex [dict get $cells $kind] 1])}]
    }
    if {$distance < 0} continue
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $group $distance $cells]
    }
  }
  if {$best eq {} || [lindex $best 1] > $reach * $::dbu} {
    error "no spare group with a free [join $kinds {, }] within $reach um of $what"
  }
  lassign $best group distance cells
  set taken {}
  foreach kind $kinds {
    dict set taken $kind [lindex [dict get $cells $kind] 0]
    dict set ::taken [[lindex [dict get $cells $kind] 0] getName] [list $group [lindex [dict get $cells $kind] 1] $what]
  }
  return $taken
}
set taken {}

proc tie_net_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  error "[$inst getName] has no tied input"
}

# Changes
# The clamp is x = WR_DATA[3] | WR_DATA[2], the value 4 and above. Then
# bit 3 is 0, bit 2 is x, and bits 1 and 0 pass only without x. Bit 0 goes
# through a NAND and the AND-OR-invert, whose B1 stays tied low, since the
# group has one inverter and one mux.
set spare [take_group {nor2 inv mux2 nand2 a21oi} $rank_x $rank_y $reach_um "the RANK register"]
set tie_low [tie_net_of [dict get $spare a21oi]]

proc data_net {bit} {
  dict for {name index} $::write_data {
    if {$index == $bit} {
      return [$::block findNet $name]
    }
  }
}

global_route -start_incremental

proc new_net {name} {
  set net [odb::dbNet_create $::block $::eco_prefix$name]
  if {$net eq "NULL"} {
    error "net $::eco_prefix$name exists"
  }
  return $net
}
# Spares, ties and tie nets are dont_touch, which stops any connection to
# them: the hold is lifted for the change and put back after it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

set clamp_n [new_net rank_clamp_n]
set clamp [new_net rank_clamp]
set bit1 [new_net rank_1]
set bit0_n [new_net rank_0_n]
set bit0 [new_net rank_0]

rewire [dict get $spare nor2] A [data_net 3]
rewire [dict get $spare nor2] B [data_net 2]
rewire [dict get $spare nor2] Y $clamp_n
rewire [dict get $spare inv] A $clamp_n
rewire [dict get $spare inv] Y $clamp
rewire [dict get $spare mux2] S $clamp
rewire [dict get $spare mux2] A0 [data_net 1]
rewire [dict get $spare mux2] X $bit1
rewire [dict get $spare nand2] A [data_net 0]
rewire [dict get $spare nand2] B $clamp_n
rewire [dict get $spare nand2] Y $bit0_n
rewire [dict get $spare a21oi] A1 $bit0_n
rewire [dict get $spare a21oi] A2 $bit0_n
rewire [dict get $spare a21oi] Y $bit0

proc rewire_pin {iterm net} {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] $net
}
rewire_pin [dict get $rank_pins 3] $tie_low
rewire_pin [dict get $rank_pins 2] $clamp
rewire_pin [dict get $rank_pins 1] $bit1
rewire_pin [dict get $rank_pins 0] $bit0
rewire_pin $bit8_pin $address_zero_net
rewire_pin $bit9_pin $below_two_net

# Scan enable delay
# The pad drives scan_en into its tree at once. A change at the test clock
# edge, which the tester's input budget allows, then reaches the scan flops
# and clock gates ahead of their clock, and 1.0 misses hold by up to 1.9 ns
# at the slow corner. A chain through whole spare groups near the pad delays
# it. In each group the mux passes the signal and the four other gates
# invert it, so the chain keeps its polarity.
set scan_enable_groups 5
set chain_kinds {mux2 a21oi nor2 nand2 inv}
set chain_inputs {mux2 {A0} a21oi {A1 A2} nor2 {A B} nand2 {A B} inv {A}}
set chain_reach [expr {2 * $SPARE_PITCH}]
set scan_enable_pad {}
foreach pin [[[$block findBTerm $SCAN_ENABLE_PORT] getNet] getITerms] {
  if {[[[$pin getInst] getMaster] isPad]} {
    set scan_enable_pad [$pin getInst]
  }
}
if {$scan_enable_pad eq {}} {
  error "no pad on $SCAN_ENABLE_PORT"
}
set scan_enable_root [[$scan_enable_pad findITerm p2c] getNet]
set chain_input [new_net scan_enable_0]
rewire $scan_enable_pad p2c $chain_input
lassign [centre $scan_enable_pad] cursor_x cursor_y
set signal $chain_input
set stage 0
for {set group 0} {$group < $scan_enable_groups} {incr group} {
  set cells [take_group $chain_kinds $cursor_x $cursor_y $chain_reach "the scan_en chain"]
  foreach kind $chain_kinds {
    set inst [dict get $cells $kind]
    foreach input [dict get $chain_inputs $kind] {
      rewire $inst $input $signal
    }
    incr stage
    set output [expr {$group == $scan_enable_groups - 1 && $kind eq [lindex $chain_kinds end]
      ? $scan_enable_root : [new_net scan_enable_$stage]}]
    rewire $inst [expr {$kind eq "mux2" ? "X" : "Y"}] $output
    set signal $output
  }
  lassign [centre [dict get $cells inv]] cursor_x cursor_y
}
if {[truth_table $scan_enable_root [dict create [$chain_input getName] 0]] != 2} {
  error "the scan_en chain does not pass scan_en unchanged"
}
puts "Scan enable: [$scan_enable_pad getName] drives $stage spare gates in $scan_enable_groups groups ahead of [$scan_enable_root getName]"

# The new write path against the new rule, bit by bit
dict for {bit pin} $rank_pins {
  set table [truth_table [$pin getNet] $write_data]
  if {$table != [rule_table 4 $new_rule $bit]} {
    error "rank_q\[$bit\] does not take the new rule after the change"
  }
}
puts "RANK write path: every bit follows the rule for all 16 written values"

# Nets whose pins changed lose their wires and are routed again
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

puts "Spare cells used:"
puts [format "  %-24s %-12s %10s  %s" cell group distance from]
dict for {name place} $taken {
  puts [format "  %-24s %-12s %7s um  %s" $name [lindex $place 0] [um [lindex $place 1]] [lindex $place 2]]
}
puts "Nets changed: [llength $changed]"
foreach name $changed {
  set pins [lmap pin [[$block findNet $name] getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
  puts "  $name: [join $pins {, }]"
}

set_thread_count $DETAILED_ROUTE_THREADS
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $RESULTS_DIR/eco1_drc.rpt -droute_end_iter $DETAILED_ROUTE_END_ITER -verbose 1
set_thread_count $::env(NUM_CORES)
puts "Router violations: [detailed_route_num_drvs]"

# No cell added, removed, moved or resized
set cells_after [cell_state]
set differences 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    puts "changed cell: $name"
    incr differences
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "new cell: $name"
    incr differences
  }
}
if {$differences > 0} {
  error "the ECO changed $differences cells"
}

# Changed nets, spares used and changed registers, for the pictures, with an
# area round each change
proc area_of {insts} {
  set xs [concat {*}[lmap inst $insts {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  set ys [concat {*}[lmap inst $insts {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
  set margin [expr {30 * $::dbu}]
  return [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {um $value}]
}
set registers [concat [lmap bit {0 1 2 3} {register_bit u_core/u_ctrl_regs/rank_q $bit}] \
  [lmap bit {8 9} {register_bit u_core/u_ctrl_regs/rd_data_q $bit}]]
set rank_cells $registers
set chain_cells [list $scan_enable_pad]
dict for {name place} $taken {
  if {[lindex $place 2] eq "the RANK register"} {
    lappend rank_cells [$block findInst $name]
  } else {
    lappend chain_cells [$block findInst $name]
  }
}
set changes [open $RESULTS_DIR/eco1.changes w]
puts $changes [list nets [lmap name $changed {
  if {[llength [[$block findNet $name] getITerms]] < 2} continue
  set name
}]]
puts $changes [list spares [dict keys $taken]]
puts $changes [list registers [lmap inst $registers {$inst getName}]]
puts $changes [list areas [list rank [area_of $rank_cells] scan_enable [area_of $chain_cells]]]
close $changes

write_db $RESULTS_DIR/eco1.odb
write_db $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

# Checks of the changed layout
drt::check_drc -output_file $RESULTS_DIR/eco1_check.rpt
set drc_file [open $RESULTS_DIR/eco1_check.rpt]
puts "Router's check: [regexp -all {violation type} [read $drc_file]] violations"
close $drc_file
check_antennas -report_file $RESULTS_DIR/eco1_antenna.rpt

# Timing of the changed layout, every mode and corner, and of the paths
# through the changed nets
extract_routed $RESULTS_DIR/final
read_routed $RESULTS_DIR/final
report_corners "Release 1.1 layout"
set after [worst_slacks]
set through [get_nets [lmap name $changed {
  if {[$block findNet $name] eq "NULL" || [llength [[$block findNet $name] getITerms]] < 2} continue
  set name
}]]
set changed_paths [worst_slacks $through]
set negative {}
dict for {scene slacks} $after {
  dict for {kind slack} $slacks {
    if {$slack ne "-" && $slack < 0} {
      lappend negative "$scene $kind $slack"
    }
  }
}
puts "ECO result: [dict size $taken] spare cells used, [llength $changed] nets changed, no cell added, removed, moved or resized"
proc ns {value} {
  return [expr {$value eq "-" ? "-" : [format %.3f $value]}]
}
puts [format "  %-18s %9s %9s %9s %9s %13s %13s" scene setup after hold after "changed setup" "changed hold"]
foreach {scene corner} $scene_corners {
  puts [format "  %-18s %9s %9s %9s %9s %13s %13s" $scene \
    [ns [dict get $before $scene max]] [ns [dict get $after $scene max]] \
    [ns [dict get $before $scene min]] [ns [dict get $after $scene min]] \
    [ns [dict get $changed_paths $scene max]] [ns [dict get $changed_paths $scene min]]]
}
report_checks -path_delay max -through $through -scenes slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $RESULTS_DIR/eco1.rpt
report_checks -path_delay min -through $through -scenes fast -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $RESULTS_DIR/eco1.rpt
foreach scene {scan_enable_slow scan_enable_fast} {
  report_checks -path_delay min_max -from [get_ports $SCAN_ENABLE_PORT] -scenes $scene \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $RESULTS_DIR/eco1.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $RESULTS_DIR/eco1.rpt
if {$negative ne {}} {
  error "negative slack after the ECO: [join $negative {, }]"
}
