# Scan chains of a placed or routed layout, traced from the scan outputs back to the scan inputs

source [file join [file dirname [info script]] .. flow settings.tcl]

# Figures of the plan
set plan_chains 8
set plan_balance 5.0
set plan_enable_fanout 8
set plan_clock clk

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

# Output function of each standard cell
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

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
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

# Buffers, delay cells and inverters that repairs may put on any net
proc polarity_of {inst} {
  switch -- [cell_function $inst] {
    A {return 0}
    !(A) {return 1}
  }
  return {}
}

proc pad_core_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach pin [[$bterm getNet] getITerms] {
    set pad [$pin getInst]
    if {![[$pad getMaster] isPad]} continue
    foreach name {p2c c2p} {
      set core_pin [$pad findITerm $name]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        return [$core_pin getNet]
      }
    }
  }
  return NULL
}

# Source of a net through buffers and inverter pairs: the driving pin
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list NULL undriven]
    }
    set polarity [polarity_of [$driver getInst]]
    if {$polarity eq {}} {
      return [list $driver [expr {$inversions % 2 ? "inverted" : "ok"}]]
    }
    incr inversions $polarity
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL "no source within 200 cells"]
}

# Test mode nets, each with its polarity
set test_mode_net [pad_core_net test_mode]
set test_mode_nets [dict create $test_mode_net 0]
set queue [list $test_mode_net]
while {$queue ne {}} {
  set queue [lassign $queue net]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set polarity [polarity_of [$pin getInst]]
    set output [output_net [$pin getInst]]
    if {$polarity eq {} || $output eq "NULL" || [dict exists $test_mode_nets $output]} continue
    dict set test_mode_nets $output [expr {[dict get $test_mode_nets $net] ^ $polarity}]
    lappend queue $output
  }
}

# Scan flops and synchronizer first stages (the first register of the
# synchronizer wrappers is named stage1)
set scan_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict set scan_flops $inst {}
  if {[regexp {/stage1(\W|$)} [plain_name $inst]]} {
    dict set first_stages $inst 1
  }
}
check [expr {[dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops"
check [expr {[dict size $first_stages] > 0}] "[dict size $first_stages] synchronizer first stages found by name"

# Chains, from each scan output pad back through its test mode mux and the
# SCD to Q links to a scan input pad
set lengths {}
for {set chain 0} {$chain < $plan_chains} {incr chain} {
  set scan_in [pad_core_net "ev_data\[$chain\]"]
  set scan_out [pad_core_net "out_data\[$chain\]"]
  set flops {}
  set fault {}
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    set fault "no pad for ev_data\[$chain\] or out_data\[$chain\]"
  } else {
    lassign [source_of $scan_out] driver fault
    set mux [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    set select [expr {$mux eq "NULL" ? "NULL" : [$mux findITerm S]}]
    if {$fault ne "ok"} {
      set fault "out_data\[$chain\] pad: $fault"
    } elseif {$select eq "NULL" || ![dict exists $test_mode_nets [$select getNet]]} {
      set fault "out_data\[$chain\] pad driven by [plain_name $mux], no test mode mux"
    } else {
      set net [[$mux findITerm [expr {[dict get $test_mode_nets [$select getNet]] ? "A0" : "A1"}]] getNet]
      set fault {}
    }
  }
  while {$fault eq {}} {
    lassign [source_of $net] driver polarity
    if {$polarity ne "ok"} {
      set fault "link [llength $flops] from out_data\[$chain\]: $polarity"
      break
    }
    set inst [$driver getInst]
    if {[$driver getNet] eq $scan_in} {
      break
    }
    if {![dict exists $scan_flops $inst] || [[$driver getMTerm] getName] ne "Q"} {
      set fault "link [llength $flops] from out_data\[$chain\] comes from [plain_name $inst], no scan flop or scan input"
      break
    }
    if {$chain in [dict get $scan_flops $inst]} {
      set fault "loop at [plain_name $inst]"
      break
    }
    dict lappend scan_flops $inst $chain
    lappend flops $inst
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
      set fault "[plain_name $inst] has no scan input"
    }
  }
  if {$fault ne {} || $flops eq {}} {
    check 0 "chain $chain from ev_data\[$chain\] to out_data\[$chain\]: $fault"
    continue
  }
  lappend lengths [llength $flops]
  set last [lindex $flops 0]
  set first [lindex $flops end]
  check 1 "chain $chain from ev_data\[$chain\] to out_data\[$chain\]: [llength $flops] flops, [plain_name $first] to [plain_name $last]"
  check [expr {![dict exists $first_stages $last]}] "chain $chain does not end on a synchronizer first stage"

  # The first flop must be the capture register of the scan input pad, whose
  # D that pad drives, or the scan input is timed as a clock domain crossing
  set data [$first findITerm D]
  set source NULL
  set polarity "no D input"
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    lassign [source_of [$data getNet]] source polarity
  }
  if {$source ne "NULL" && $polarity eq "ok" && [$source getNet] eq $scan_in} {
    check 1 "chain $chain starts at the capture register of ev_data\[$chain\]"
  } else {
    set origin [expr {$source eq "NULL" ? $polarity : "[plain_name [$source getInst]] ($polarity)"}]
    check 0 "chain $chain starts at [plain_name $first], whose D comes from $origin, not from the ev_data\[$chain\] pad"
  }
}
check [expr {[llength $lengths] == $plan_chains}] "[llength $lengths] of $plan_chains chains traced"

# Every scan flop on exactly one chain
set missing {}
set shared {}
dict for {inst chains} $scan_flops {
  if {$chains eq {}} {
    lappend missing [plain_name $inst]
  } elseif {[llength $chains] > 1} {
    lappend shared "[plain_name $inst] ($chains)"
  }
}
check [expr {$missing eq {}}] "every scan flop on a chain: [llength $missing] on none [lrange $missing 0 4]"
check [expr {$shared eq {}}] "no scan flop on two chains: [llength $shared] shared [lrange $shared 0 4]"

# Balance
if {$lengths ne {}} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  check [expr {$spread <= $plan_balance}] \
    [format "chains of %d to %d flops, a spread of %.2f%% of the shortest (limit %.0f%%)" $shortest $longest $spread $plan_balance]
}

# Test clock: every scan flop clocked from the clk pad in test mode
proc test_clock_root {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven [plain_name $net]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      return [[[$inst findITerm pad] getNet] getName]
    }
    set select [$inst findITerm S]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[polarity_of $inst] ne {}} {
      set net [[$inst findITerm A] getNet]
    } elseif {$select ne "NULL" && [dict exists $::test_mode_nets [$select getNet]]} {
      set net [[$inst findITerm [expr {[dict get $::test_mode_nets [$select getNet]] ? "A0" : "A1"}]] getNet]
    } else {
      return "[[$inst getMaster] getName] [plain_name $inst]"
    }
  }
  return "no source within 200 cells"
}
set roots {}
set foreign {}
dict for {inst chains} $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $net]} {
    dict set roots $net [expr {$net eq "NULL" ? "no clock" : [test_clock_root $net]}]
  }
  if {[dict get $roots $net] ne $plan_clock} {
    lappend foreign "[plain_name $inst] ([dict get $roots $net])"
  }
}
check [expr {$foreign eq {}}] "every scan flop clocked from $plan_clock in test mode [lrange $foreign 0 4]"

# Clears in shift: with test_mode and scan_en high, the clear of every scan
# flop must follow rst_n alone, or shifted data could clear flops of a chain
proc evaluate {function values} {
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {![dict exists $values $name]} {
      dict set values $name X
    }
  }
  set unknown [dict keys [dict filter $values value X]]
  set results {}
  for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
    set trial $values
    set bit 0
    foreach name $unknown {
      dict set trial $name [expr {($code >> $bit) & 1}]
      incr bit
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $trial &]} expression
    dict set results [expr [string map {* && + ||} [subst $expression]]] 1
  }
  return [expr {[dict size $results] == 1 ? [dict keys $results] : "X"}]
}

proc shift_value {net reset} {
  if {[info exists ::shift_values($reset,$net)]} {
    return $::shift_values($reset,$net)
  }
  set ::shift_values($reset,$net) X
  set value X
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set function [cell_function $inst]
    if {[$master isPad] && [[$inst findITerm pad] getNet] ne "NULL"} {
      set pins [dict create test_mode 1 $::SCAN_ENABLE_PORT 1 rst_n $reset]
      set port [[[$inst findITerm pad] getNet] getName]
      set value [expr {[dict exists $pins $port] ? [dict get $pins $port] : "X"}]
    } elseif {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && $function ne {}} {
      set values {}
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        dict set values [[$pin getMTerm] getName] [shift_value [$pin getNet] $reset]
      }
      set value [evaluate $function $values]
    }
  }
  set ::shift_values($reset,$net) $value
  return $value
}

# A flop whose clear is tied off is never cleared, which shifting cannot upset
set loose {}
set unreset 0
dict for {inst chains} $scan_flops {
  set clear [$inst findITerm RESET_B]
  if {$clear eq "NULL" || [$clear getNet] eq "NULL"} continue
  set low [shift_value [$clear getNet] 0]
  set high [shift_value [$clear getNet] 1]
  if {$low eq "1" && $high eq "1"} {
    incr unreset
  } elseif {$low ne "0" || $high ne "1"} {
    lappend loose [plain_name $inst]
  }
}
check [expr {$loose eq {}}] "every scan flop cleared by rst_n alone in shift, or never: $unreset never, [llength $loose] others [lrange $loose 0 4]"

# Polarity with which a gate passes the signal on one of its inputs, when
# each other input is on the same net or on a tie cell, as in a delay chain
# of spare gates; empty for any other gate
proc passes_from {pin} {
  set inst [$pin getInst]
  set function [cell_function $inst]
  if {$function eq {}} {
    return {}
  }
  set net [$pin getNet]
  set results {}
  foreach value {0 1} {
    set values {}
    foreach other [$inst getITerms] {
      if {![$other isInputSignal]} continue
      set name [[$other getMTerm] getName]
      if {[$other getNet] eq $net} {
        dict set values $name $value
        continue
      }
      set driver [expr {[$other getNet] eq "NULL" ? "NULL" : [driver_of [$other getNet]]}]
      if {$driver eq "NULL"} {
        return {}
      }
      switch -glob -- [[[$driver getInst] getMaster] getName] {
        sg13g2_tielo* {dict set values $name 0}
        sg13g2_tiehi* {dict set values $name 1}
        default {return {}}
      }
    }
    lappend results [evaluate $function $values]
  }
  switch -- $results {
    {0 1} {return 0}
    {1 0} {return 1}
  }
  return {}
}

# Scan enable tree: buffered to the fanout limit, on every scan flop
set level [list [pad_core_net $SCAN_ENABLE_PORT]]
set widest 0
set widest_net {}
set enabled 0
set depth 0
while {$level ne {} && $depth < 200} {
  set next {}
  foreach net $level {
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      # An antenna diode loads the net but is no fanout
      if {[[$inst getMaster] getName] eq $::ANTENNA_DIODE} continue
      incr loads
      if {[polarity_of $inst] ne {} || [passes_from $pin] ne {}} {
        lappend next [output_net $inst]
      } elseif {[[$pin getMTerm] getName] eq "SCE" && [dict exists $scan_flops $inst]} {
        incr enabled
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  # A gate with two inputs on one net appears twice
  set level [lsort -unique $next]
  incr depth
}
check [expr {$widest <= $plan_enable_fanout}] "$SCAN_ENABLE_PORT tree of $depth levels, at most $widest loads a net ($widest_net, limit $plan_enable_fanout)"
check [expr {$enabled == [dict size $scan_flops]}] "$SCAN_ENABLE_PORT reaches $enabled of [dict size $scan_flops] scan flops"

if {$failures} {
  puts "check_scan: $failures failed"
  exit 1
}
puts "check_scan: all passed"
