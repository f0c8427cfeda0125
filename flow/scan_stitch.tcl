# Scan chains of shingle, stitched by location after global placement

# Output function of each standard cell, for buffers, inverters and the
# test-mode gates at the output pads
set liberty [open [lsearch -inline -glob $LIB_FILES *sg13g2_stdcell*]]
set cell_functions {}
set cell {}
foreach {match name function} [regexp -all -inline {cell \(([^)]+)\)|function : "([^"]*)"} [read $liberty]] {
  if {$name ne {}} {
    set cell $name
  } elseif {![dict exists $cell_functions $cell]} {
    dict set cell_functions $cell $function
  }
}
close $liberty

proc cell_function {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[dict exists $::cell_functions $name] ? [dict get $::cell_functions $name] : {}}]
}

proc evaluate {function values} {
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]} expression
  return [expr [string map {* && + ||} [subst $expression]]]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Core-side pin of the pad of a port
proc pad_core_pin {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach pin [[$bterm getNet] getITerms] {
    set pad [$pin getInst]
    if {![[$pad getMaster] isPad]} continue
    foreach name {p2c c2p} {
      set core_pin [$pad findITerm $name]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        return $core_pin
      }
    }
  }
  error "no pad behind port $port"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Test mode nets, each with its polarity (1 where it carries test_mode inverted)
set test_mode_nets [dict create [[pad_core_pin test_mode] getNet] 0]
set queue [dict keys $test_mode_nets]
while {$queue ne {}} {
  set queue [lassign $queue net]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set function [cell_function [$pin getInst]]
    if {$function ni {A !(A)}} continue
    set output [output_net [$pin getInst]]
    if {$output eq "NULL" || [dict exists $test_mode_nets $output]} continue
    dict set test_mode_nets $output [expr {[dict get $test_mode_nets $net] ^ ($function eq "!(A)")}]
    lappend queue $output
  }
}

# Scan flops and synchronizer first stages. The synchronizer wrappers name
# their first register stage1, and synthesis keeps register names.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lappend flops [list $inst {*}[centre [$inst getBBox]]]
  if {[regexp {/stage1(\W|$)} [string map {\\ {}} [$inst getName]]]} {
    dict set first_stages $inst 1
  }
}
set flop_count [llength $flops]
if {$flop_count < $SCAN_CHAINS * 2} {
  error "only $flop_count scan flops for $SCAN_CHAINS chains"
}

# Test clock of every scan flop: through clock gates, buffers and inverters,
# and the clock muxes as test_mode selects them
set clock_roots {}
proc test_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::clock_roots $net]} {
      return [dict get $::clock_roots $net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad]} {
      return [[[$inst findITerm pad] getNet] getName]
    }
    set select [$inst findITerm S]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[cell_function $inst] in {A !(A)}} {
      set net [[$inst findITerm A] getNet]
    } elseif {$select ne "NULL" && [dict exists $::test_mode_nets [$select getNet]]} {
      set net [[$inst findITerm [expr {[dict get $::test_mode_nets [$select getNet]] ? "A0" : "A1"}]] getNet]
    } else {
      return "[$master getName] [$inst getName]"
    }
    if {$net eq "NULL"} {
      return "open input of [$inst getName]"
    }
  }
  return "no source within $depth cells"
}
# Functional clock of a flop: the same walk with test_mode low
proc functional_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      return [[[$inst findITerm pad] getNet] getName]
    }
    set select [$inst findITerm S]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[cell_function $inst] in {A !(A)}} {
      set net [[$inst findITerm A] getNet]
    } elseif {$select ne "NULL" && [dict exists $::test_mode_nets [$select getNet]]} {
      set net [[$inst findITerm [expr {[dict get $::test_mode_nets [$select getNet]] ? "A1" : "A0"}]] getNet]
    } else {
      return [$inst getName]
    }
    if {$net eq "NULL"} {
      return "open input of [$inst getName]"
    }
  }
  return "no source within $depth cells"
}

set foreign_clocks {}
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  set root [test_clock_root $net]
  dict set clock_roots $net $root
  if {$root ne "clk"} {
    lappend foreign_clocks "[string map {\\ {}} [[lindex $flop 0] getName]] ($root)"
  }
}
if {$foreign_clocks eq {}} {
  puts "Test clock: all $flop_count scan flops run from the clk pad in test mode"
} else {
  puts "Test clock: [llength $foreign_clocks] scan flops not from the clk pad in test mode"
  foreach line $foreign_clocks {
    puts "  $line"
  }
}

# Walks of a band of flops, sorted by height: an odd number of strips of
# equal count, each taken west to east and back, so that the walk starts at
# the west scan input and ends at the east scan output
proc serpentine {flops strips} {
  set order {}
  set size [llength $flops]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    lappend order {*}[lsort -integer [expr {$strip % 2 ? "-decreasing" : "-increasing"}] -index 1 $members]
  }
  return $order
}

proc nearest_walk {flops start} {
  set order {}
  lassign $start x y
  while {$flops ne {}} {
    set nearest 0
    set shortest {}
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$shortest eq {} || $distance < $shortest} {
        set shortest $distance
        set nearest $index
      }
      incr index
    }
    set flop [lindex $flops $nearest]
    lappend order $flop
    set flops [lreplace $flops $nearest $nearest]
    lassign [lrange $flop 1 2] x y
  }
  return $order
}

proc walk_length {start order end} {
  set length 0
  lassign $start x y
  foreach point [concat [lmap flop $order {lrange $flop 1 2}] [list $end]] {
    set length [expr {$length + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    lassign $point x y
  }
  return $length
}

# Clock pairs whose flops the settings keep from following each other
proc kept_apart {first second} {
  foreach pair $::SCAN_STITCH_APART {
    if {[lsort $pair] eq [lsort [list $first $second]]} {
      return 1
    }
  }
  return 0
}

proc hop_length {from to} {
  expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

# A flop that follows one on a clock kept apart from its own trades places
# with the flop further on that lengthens the chain least and leaves every
# hop it touches between clocks that may meet. Synchronizer first stages
# stay away from the chain's ends.
proc keep_apart {order} {
  set roots [lmap flop $order {functional_clock_root [[[lindex $flop 0] findITerm CLK] getNet]}]
  set size [llength $order]
  set trades 0
  for {set position 1} {$position < $size} {incr position} {
    if {![kept_apart [lindex $roots $position-1] [lindex $roots $position]]} continue
    set best {}
    set candidates {}
    for {set other [expr {$position + 1}]} {$other < $size - 2} {incr other} {
      lappend candidates $other
    }

    # Near the chain's end there may be no flop after it to trade with, so
    # the flops before it are tried then
    set earlier {}
    for {set other 2} {$other < $position - 1} {incr other} {
      lappend earlier $other
    }
    foreach other [concat $candidates [list later] $earlier] {
      if {$other eq "later"} {
        if {$best ne {}} break
        continue
      }
      if {($position < 2 || $position >= $size - 2) && [dict exists $::first_stages [lindex $order $other 0]]} continue
      set trial_order $order
      set trial_roots $roots
      lset trial_order $position [lindex $order $other]
      lset trial_order $other [lindex $order $position]
      lset trial_roots $position [lindex $roots $other]
      lset trial_roots $other [lindex $roots $position]
      set fits 1
      set added 0
      foreach hop [lsort -unique -integer [list [expr {$position - 1}] $position [expr {$other - 1}] $other]] {
        if {$hop + 1 >= $size} continue
        if {[kept_apart [lindex $trial_roots $hop] [lindex $trial_roots $hop+1]]} {
          set fits 0
          break
        }
        set added [expr {$added + [hop_length [lindex $trial_order $hop] [lindex $trial_order $hop+1]] \
          - [hop_length [lindex $order $hop] [lindex $order $hop+1]]}]
      }
      if {$fits && ($best eq {} || $added < [lindex $best 0])} {
        set best [list $added $trial_order $trial_roots]
      }
    }
    if {$best eq {}} {
      error "[[lindex $order $position 0] getName]: no flop to trade places with in its chain"
    }
    lassign $best added order roots
    incr trades
  }
  for {set position 1} {$position < $size} {incr position} {
    if {[kept_apart [lindex $roots $position-1] [lindex $roots $position]]} {
      error "[[lindex $order $position 0] getName] still follows a flop on a clock kept apart from its own"
    }
  }
  incr ::apart_trades $trades
  return $order
}
set apart_trades 0

# Output pad gate: the gate that passes the core's out_data bit while
# test_mode is low becomes a test mode mux with the chain on its other input
proc scan_out_mux {pad_pin chain_end port} {
  set net [$pad_pin getNet]
  for {set driver [driver_of $net]} {$driver ne "NULL"} {set driver [driver_of $net]} {
    set inst [$driver getInst]
    if {[cell_function $inst] ne "A"} break
    set net [[$inst findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    error "$port: no gate before its pad"
  }
  set gate [$driver getInst]
  set values {}
  set select {}
  set data {}
  set ties {}
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set name [[$pin getMTerm] getName]
    set input_net [$pin getNet]
    set source [driver_of $input_net]
    set source_master [expr {$source eq "NULL" ? {} : [[[$source getInst] getMaster] getName]}]
    if {[dict exists $::test_mode_nets $input_net]} {
      lappend select $pin
      dict set values $name [dict get $::test_mode_nets $input_net]
    } elseif {[string match sg13g2_tie* $source_master]} {
      lappend ties [$source getInst]
      dict set values $name [string match *tiehi $source_master]
    } else {
      lappend data $pin
    }
  }
  if {[llength $select] != 1 || [llength $data] != 1} {
    error "$port: [$gate getName] ([[$gate getMaster] getName]) is no test mode gate"
  }
  set data_name [[[lindex $data 0] getMTerm] getName]
  set function [cell_function $gate]
  foreach value {0 1} {
    dict set values $data_name $value
    if {$function eq {} || [evaluate $function $values] != $value} {
      error "$port: [$gate getName] ([[$gate getMaster] getName]) does not pass its data while test_mode is low"
    }
  }

  # Mux in the gate's place. On an inverted test mode net the mux inputs swap.
  set select_net [[lindex $select 0] getNet]
  set data_net [[lindex $data 0] getNet]
  set output_net [$driver getNet]
  set location [$gate getLocation]
  set orient [$gate getOrient]
  set name [$gate getName]
  odb::dbInst_destroy $gate
  set mux [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_mux2_1] ${name}_scan_out]
  $mux setOrient $orient
  $mux setLocation {*}$location
  $mux setPlacementStatus PLACED
  set inverted [dict get $::test_mode_nets $select_net]
  [$mux findITerm S] connect $select_net
  [$mux findITerm [expr {$inverted ? "A1" : "A0"}]] connect $data_net
  [$mux findITerm [expr {$inverted ? "A0" : "A1"}]] connect $chain_end
  [$mux findITerm X] connect $output_net
  foreach tie [lsort -unique $ties] {
    set tie_net [output_net $tie]
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  return $mux
}

# Scan flops whose D the core-side net of an input pad drives, through buffers
proc capture_registers {net} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[cell_function $inst] eq "A" && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      } elseif {[[$pin getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Chain heads. Chain k starts at the ev_clk capture register of its scan input
# ev_data[k], so that the scan input path is timed on ev_clk with the same
# input budget as the data input. A core_clk flop there would make it an
# ev_clk to core_clk crossing, which the input delay alone already exceeds.
set heads {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set found [capture_registers [[pad_core_pin "ev_data\[$chain\]"] getNet]]
  if {[llength $found] != 1} {
    error "ev_data\[$chain\]: [llength $found] capture registers, one expected"
  }
  if {[dict exists $first_stages [lindex $found 0]]} {
    error "ev_data\[$chain\]: the capture register is a synchronizer first stage"
  }
  dict set heads $chain [lindex $found 0]
}
set body {}
foreach flop $flops {
  if {[lindex $flop 0] ni [dict values $heads]} {
    lappend body $flop
  }
}
set body_count [llength $body]

# Bands of equal count from south to north, one a chain, in the order of the
# scan pads on the west and east sides, each after its head
set body [lsort -integer -index 2 $body]
set report [open $RESULTS_DIR/scan_chains.rpt w]
puts $report [format "%-5s %6s %-12s %-12s %9s  %s" chain length scan_in scan_out wire_um "first flop, last flop"]
set lengths {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set band [lrange $body [expr {$chain * $body_count / $SCAN_CHAINS}] \
    [expr {($chain + 1) * $body_count / $SCAN_CHAINS - 1}]]
  set head [dict get $heads $chain]
  set head [list $head {*}[centre [$head getBBox]]]
  set scan_in [pad_core_pin "ev_data\[$chain\]"]
  set scan_out [pad_core_pin "out_data\[$chain\]"]
  set start [centre [$scan_in getBBox]]
  set end [centre [$scan_out getBBox]]

  # Shortest of the serpentines, upwards or downwards through the band, and
  # of a nearest-neighbour walk from the head
  set order [nearest_walk $band [lrange $head 1 2]]
  set best [list [walk_length $start [linsert $order 0 $head] $end] $order]
  foreach direction {-increasing -decreasing} {
    set sorted [lsort -integer $direction -index 2 $band]
    for {set strips 1} {$strips <= 41 && $strips <= [llength $band]} {incr strips 2} {
      set order [serpentine $sorted $strips]
      set length [walk_length $start [linsert $order 0 $head] $end]
      if {$length < [lindex $best 0]} {
        set best [list $length $order]
      }
    }
  }
  set order [linsert [lindex $best 1] 0 $head]
  set size [llength $order]

  # No synchronizer first stage within two flops of either end of a chain,
  # because its output would then reach a pad through the scan path
  set ends [list 0 1 [expr {$size - 2}] [expr {$size - 1}]]
  foreach position $ends {
    if {![dict exists $first_stages [lindex $order $position 0]]} continue
    set step [expr {$position < 2 ? 1 : -1}]
    for {set other [expr {$position + $step}]} {$other >= 0 && $other < $size} {incr other $step} {
      if {$other ni $ends && ![dict exists $first_stages [lindex $order $other 0]]} break
    }
    set moved [lindex $order $position]
    lset order $position [lindex $order $other]
    lset order $other $moved
  }
  if {$SCAN_STITCH_APART ne {}} {
    set order [keep_apart $order]
  }
  set length [walk_length $start $order $end]

  # Scan input, SCD to the Q of the flop before, scan output
  set previous [$scan_in getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  scan_out_mux $scan_out $previous "out_data\[$chain\]"

  lappend lengths $size
  set first [string map {\\ {}} [[lindex $order 0 0] getName]]
  set last [string map {\\ {}} [[lindex $order end 0] getName]]
  puts $report [format "%-5d %6d %-12s %-12s %9.0f  %s" $chain $size "ev_data\[$chain\]" "out_data\[$chain\]" \
    [expr {double($length) / $dbu}] $first]
  puts $report [format "%52s %s" {} $last]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set balance [format "Scan chains: %d flops in %d chains of %d to %d, a spread of %.2f%% of the shortest" \
  $flop_count $SCAN_CHAINS $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $report "\n$balance"
close $report
puts $balance
puts "Scan chains: [dict size $first_stages] synchronizer first stages, none within two flops of a chain end"
if {$SCAN_STITCH_APART ne {}} {
  puts "Scan chains: no flop follows one on a clock kept apart from its own ([join $SCAN_STITCH_APART {, }]),\
    after $apart_trades trades of places"
}

# Scan enable tree, built by the placement repairs to the Liberty's fanout limit
set buffers 0
set depth 0
set widest 0
set level [list [[pad_core_pin $SCAN_ENABLE_PORT] getNet]]
while {$level ne {}} {
  set next {}
  foreach net $level {
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      incr loads
      set inst [$pin getInst]
      if {[cell_function $inst] in {A !(A)}} {
        incr buffers
        lappend next [output_net $inst]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts "Scan enable: $buffers buffers and inverters in $depth levels, at most $widest loads a net"
