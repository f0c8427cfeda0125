# Read-back of the hand-off views, abstract and flat, on the same port paths

set step $::env(READBACK_STEP)
set rows {}

proc row {key value {note ""}} {
  lappend ::rows [list $key $value $note]
}

proc finish {status} {
  row status $status
  set out [open $::env(RESULT_FILE) w]
  foreach line $::rows {
    puts $out [join $line \t]
  }
  close $out
  exit [expr {$status eq "ok" ? 0 : 1}]
}

proc give_up {message} {
  puts "handoff-readback: $message"
  row error $message
  finish fail
}

proc need_file {path} {
  if {![file isfile $path]} {
    give_up "no file $path"
  }
  row read $path [file size $path]
}

proc number {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

# Worst path from or to a port, in one direction of delay
proc port_paths {port} {
  set direction [get_property [get_ports $port] direction]
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
      if {[llength $ends] == 0} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -unconstrained]
      }
    }
    if {[llength $ends] == 0} {
      row path/$port/${check}_slack none "no path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {$slack eq "INF" || [string is double -strict $slack] && $slack > 1e20} {
      set slack untimed
    }
    row path/$port/${check}_slack [number $slack]
    if {$direction eq "input"} {
      row path/$port/${check}_endpoint [get_full_name [get_property $end endpoint]]
    } else {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      set launch [get_property $end startpoint_clock]
      set launch [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_full_name $launch]}]
      row path/$port/${delay}_arrival [number $arrival] "launched by $launch"
    }
  }
}

set report_ports {ev_data[0] out_data[0] spi_miso}

# Delay of each output timed against a forwarded clock from that clock at
# its pin, for the same edge, with the reconvergence credit of the path.
# The credit is read from the JSON report, which the path object lacks. The
# report's command is built with its values in place, because the capture
# runs it in a scope of its own and would report nothing.
proc forwarded_paths {clock} {
  package require json
  set outputs 0
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set max_ends [find_timing_paths -to $port -path_delay max]
    if {[llength $max_ends] == 0 || [get_property [lindex $max_ends 0] endpoint_clock] eq "NULL" ||
        [get_full_name [get_property [lindex $max_ends 0] endpoint_clock]] ne $clock} {
      continue
    }
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      set clock_delay [expr {[$end target_clk_delay] * 1e9}]
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      set slack [get_property $end slack]

      # The report frees the path objects found before it
      sta::with_output_to_variable report [list report_checks -to $port -path_delay $delay -format json]
      set checks [dict get [::json::json2dict $report] checks]
      if {[llength $checks] != 1 || [dict get [lindex $checks 0] endpoint] ne $name} {
        give_up "no single $delay path to $name in the JSON report"
      }
      set credit [expr {[dict get [lindex $checks 0] crpr] * 1e9}]
      row forwarded/$name/${delay}_delay [format %.4f [expr {$arrival - $clock_delay - $credit}]]
      row forwarded/$name/${check}_slack [number $slack]
      if {$outputs == 0} {
        set side [expr {$delay eq "max" ? "early" : "late"}]
        row forwarded/clock_$side [format %.4f $clock_delay]
      }
    }
    incr outputs
  }
  row forwarded/outputs $outputs
}

# Abstract: LEF and Liberty of one corner under a board netlist
if {$step eq "abstract"} {
  set views $::env(VIEWS_DIR)
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set lef $views/shingle.lef
  set lib $views/shingle.$corner.lib
  set sdc $views/$mode.sdc
  foreach path [list $::env(TECH_LEF) $lef $::env(BOARD_LIB) $lib $sdc] {
    need_file $path
  }

  # Signal pins of the abstract
  set lef_in [open $lef]
  set pin ""
  set pins {}
  set uses {}
  foreach line [split [read $lef_in] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin ""
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set pins $pin [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set uses $pin $use
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $lef_in
  set signals [dict filter $pins script {name direction} {
    expr {![dict exists $uses $name] || [dict get $uses $name] eq "SIGNAL"}
  }]
  if {[dict size $signals] == 0} {
    give_up "no signal pin in $lef"
  }

  # Board netlist with every signal pin on a port of its own name
  set buses {}
  foreach {name direction} $signals {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set bus_direction $base $direction
    } else {
      dict set buses $name {}
      dict set bus_direction $name $direction
    }
  }
  set board $::env(WORK_DIR)/board.v
  set out [open $board w]
  puts $out "module shingle_board ([join [dict keys $buses] {, }]);"
  foreach {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $bus_direction $base] $range$base;"
  }
  set connections [lmap base [dict keys $buses] {string cat . $base ( $base )}]
  puts $out "  shingle u_chip ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  read_lef $::env(TECH_LEF)
  read_lef $lef
  read_liberty $::env(BOARD_LIB)
  if {[catch {read_liberty $lib} message]} {
    give_up "$lib does not read: $message"
  }
  read_verilog $board
  if {[catch {link_design shingle_board} message]} {
    give_up "the board netlist does not link to the abstract: $message"
  }

  # Liberty pins against the LEF
  set model [get_lib_cells -quiet */shingle]
  if {[llength $model] != 1} {
    give_up "$lib has no single cell shingle"
  }
  set mismatches 0
  foreach {name direction} $signals {
    set lib_pin [get_lib_pins -quiet [get_full_name $model]/$name]
    if {[llength $lib_pin] == 0} {
      row pin_mismatch $name "in the LEF, not in the Liberty"
      incr mismatches
    } elseif {[get_property $lib_pin direction] ne $direction} {
      row pin_mismatch $name "[get_property $lib_pin direction] in the Liberty, $direction in the LEF"
      incr mismatches
    }
  }
  row pins [dict size $signals] "$mismatches mismatched"
  if {$mismatches} {
    give_up "the LEF and the Liberty disagree on $mismatches pins"
  }

  # Each command of the mode's SDC on its own. A command that names a pin
  # inside the chip, or a clock defined there, cannot apply to the abstract
  # and is listed; any other failure is a fault of the view.
  set sdc_in [open $sdc]
  set command ""
  set commands {}
  foreach line [split [read $sdc_in] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append command $line \n
    if {[info complete $command] && ![regexp {\\\n$} $command]} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $sdc_in
  # A forwarded clock is defined on the model's pin of its name, divided
  # from its source pin, in place of the SDC's definition inside the chip.
  # The model describes func mode only, so the test modes keep theirs out.
  set forwarded ""
  if {[info exists ::env(FORWARDED_CLOCK)] && $mode eq "func"} {
    lassign $::env(FORWARDED_CLOCK) forwarded forwarded_source forwarded_divide
  }
  set applied 0
  set left_out 0
  set lost_clocks {}
  foreach command $commands {
    set summary [string range [regsub -all {\s+} $command " "] 0 99]
    set reason ""
    if {$forwarded ne "" && [regexp {^create_generated_clock.*-name\s+(\S+)} $command -> clock] && $clock eq $forwarded} {
      create_generated_clock -name $forwarded -source [get_ports $forwarded_source] -divide_by $forwarded_divide \
        [get_pins u_chip/$forwarded]
      row sdc_replaced $summary "$forwarded defined on u_chip/$forwarded"
      incr applied
      continue
    }
    set clock_text [regsub -all {\[get_(ports|pins|nets|cells)[^\]]*\]} $command ""]
    foreach clock $lost_clocks {
      if {[regexp [string cat {(^|[\s\{])} $clock {([\s\}]|$)}] $clock_text]} {
        set reason "names clock $clock, which is defined inside the chip"
      }
    }
    if {$reason eq ""} {
      if {![catch {uplevel #0 $command} message]} {
        incr applied
        continue
      }
      if {![string match "*get_pins*" $command]} {
        row sdc_error $summary $message
        give_up "$sdc: a command fails on the abstract: $summary: $message"
      }
      set reason "names a pin inside the chip"
    }
    if {[regexp {^create_(generated_)?clock.*-name\s+(\S+)} $command -> kind clock]} {
      lappend lost_clocks $clock
    }
    row sdc_left_out $summary $reason
    incr left_out
  }
  row sdc_commands $applied "$left_out left out"
  row clocks [join [lsort [lmap clock [all_clocks] {get_property $clock name}]] " "]
  foreach port $report_ports {
    port_paths $port
  }
  if {$forwarded ne ""} {
    forwarded_paths $forwarded
  }
  finish ok
}

# Flat: the netlist with the kit's Liberty and the corner's parasitics
if {$step eq "flat"} {
  set views $::env(VIEWS_DIR)
  set corner $::env(CORNER)
  set netlist $views/shingle.v
  set spef $views/shingle.$corner.spef
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  set sdc $views/$mode.sdc
  foreach path [concat $::env(CORNER_LIBS) [list $netlist $spef $sdc]] {
    need_file $path
  }
  foreach lib $::env(CORNER_LIBS) {
    if {[catch {read_liberty $lib} message]} {
      give_up "$lib does not read: $message"
    }
  }
  read_verilog $netlist

  # The kit's standard-cell Liberty has no supply pins, so the link warns
  # once for each supply connection of the netlist. Those are counted and
  # left out of the log, and any other missing port fails the read.
  sta::with_output_to_variable linked {set ::link_failed [catch {link_design shingle} ::link_message]}
  if {$::link_failed} {
    give_up "$netlist does not link: $::link_message"
  }
  set supply_warnings 0
  foreach line [split $linked \n] {
    if {[regexp {^Warning 201: .* port (\S+) not found} $line -> port]} {
      if {[regexp {^(VDD|VSS|VDD!|VSS!|VDDARRAY!|IOVDD|IOVSS)$} $port]} {
        incr supply_warnings
        continue
      }
      give_up "$netlist does not link: [string trim $line]"
    }
    if {$line ne ""} {
      puts $line
    }
  }
  row supply_connections_without_pin $supply_warnings

  # Cells without a timing view. Only the pad ring's corner, filler and
  # bond pad cells have none.
  set masters {}
  foreach cell [get_cells *] {
    dict incr masters [get_property $cell ref_name]
  }
  set unknown {}
  foreach {master count} $masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      row black_box $master $count
      if {![regexp {^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$} $master]} {
        lappend unknown $master
      }
    }
  }
  row instances [llength [get_cells *]]
  if {[llength $unknown]} {
    give_up "cells with no Liberty: [join $unknown {, }]"
  }

  if {[catch {read_spef $spef} message]} {
    give_up "$spef does not read: $message"
  }
  if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc does not read: $message"
  }

  # Parasitic coverage, from the timer's own list of unannotated drivers
  set nets [llength [get_nets *]]
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "no count in the parasitic annotation report"
  }
  set loaded 0
  set in_list 0
  foreach line [split $annotation \n] {
    if {[regexp {unannotated drivers} $line]} {
      set in_list [string match "*Found*unannotated drivers*" $line]
      if {[string match "*partially*" $line]} {
        set in_list 0
      }
      continue
    }
    set name [string trim $line]
    if {!$in_list || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      incr loaded
      continue
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
      incr loaded
    }
  }
  set annotated [expr {100.0 * ($nets - $unannotated) / $nets}]
  row nets $nets
  row unannotated $unannotated "$loaded of them with a load"
  row annotated_pct [format %.1f $annotated]
  if {$annotated < 95.0} {
    give_up "$spef annotates [format %.1f $annotated]% of the nets, less than 95%"
  }

  # Slew at the core side of the output pads
  set slews {}
  foreach pad [get_cells -filter "ref_name =~ sg13g2_IOPadOut*" *] {
    set pin [get_pins [get_full_name $pad]/c2p]
    lappend slews [list [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \
      [get_full_name $pad]]
  }
  set slews [lsort -real -index 0 $slews]
  if {[llength $slews]} {
    row c2p_slew_min [number [lindex $slews 0 0]] [lindex $slews 0 1]
    row c2p_slew_median [number [lindex $slews [expr {[llength $slews] / 2}] 0]]
    row c2p_slew_max [number [lindex $slews end 0]] [lindex $slews end 1]
  }

  row clocks [join [lsort [lmap clock [all_clocks] {get_property $clock name}]] " "]

  # Worst slack over every path of the mode
  foreach {direction key} {-max worst_setup -min worst_hold} {
    if {[catch {worst_slack $direction} slack]} {
      give_up "no worst slack ($direction): $slack"
    }
    row $key [number $slack]
  }

  # The scan enable mode times scan_en alone
  if {$mode eq "scan_enable"} {
    set report_ports {scan_en}
  } elseif {$mode ne "func"} {
    give_up "no port paths are read back in $mode mode"
  }
  foreach port $report_ports {
    port_paths $port
  }
  if {[info exists ::env(FORWARDED_CLOCK)] && $mode eq "func"} {
    forwarded_paths [lindex $::env(FORWARDED_CLOCK) 0]
  }
  finish ok
}

# Table of both views, corner by corner
if {$step eq "table"} {
  set results $::env(RESULT_DIR)
  set failures {}
  proc read_result {path} {
    set figures {}
    if {![file isfile $path]} {
      return {status {{missing ""}}}
    }
    set in [open $path]
    foreach line [split [read $in] \n] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line \t] key value note
      dict lappend figures $key [list $value $note]
    }
    close $in
    if {![dict exists $figures status]} {
      dict set figures status {{crashed ""}}
    }
    return $figures
  }
  proc value {figures key} {
    if {![dict exists $figures $key]} {
      return "-"
    }
    return [lindex [dict get $figures $key] 0 0]
  }
  proc reason {figures name} {
    if {[dict exists $figures error]} {
      return [value $figures error]
    }
    return "no result, see $::env(RESULT_DIR)/$name.log"
  }
  proc note {figures key} {
    if {![dict exists $figures $key]} {
      return ""
    }
    return [lindex [dict get $figures $key] 0 1]
  }

  set out [open $::env(REPORT_FILE) w]
  puts $out "Hand-off views read from $::env(VIEWS_DIR)"
  puts $out ""
  puts $out "Abstract (LEF and Liberty under a board netlist), each mode's SDC"
  set mode_width [tcl::mathfunc::max 8 {*}[lmap mode $::env(MODES) {string length $mode}]]
  puts $out [format "  %-*s %-8s %-6s %-5s %-9s %-9s %s" $mode_width mode corner status pins commands "left out" clocks]
  foreach corner $::env(CORNERS) {
    foreach mode $::env(MODES) {
      set figures [read_result $results/abstract.$corner.$mode.tsv]
      set status [value $figures status]
      if {$status ne "ok"} {
        lappend failures "abstract $corner $mode: [reason $figures abstract.$corner.$mode]"
      }
      puts $out [format "  %-*s %-8s %-6s %-5s %-9s %-9s %s" $mode_width $mode $corner $status [value $figures pins] \
        [value $figures sdc_commands] [lindex [note $figures sdc_commands] 0] [value $figures clocks]]
    }
  }
  set first [read_result $results/abstract.[lindex $::env(CORNERS) 0].func.tsv]
  if {[dict exists $first sdc_left_out]} {
    puts $out "  left out of func on the abstract:"
    set others 0
    foreach entry [dict get $first sdc_left_out] {
      if {[string match create_* [lindex $entry 0]]} {
        puts $out "    [lindex $entry 0] ([lindex $entry 1])"
      } else {
        incr others
      }
    }
    puts $out "    and $others commands that name those clocks"
  }
  puts $out ""
  puts $out "Flat netlist with the kit's Liberty, the corner's SPEF and the func SDC"
  puts $out [format "  %-8s %-6s %-10s %-8s %-12s %-11s %s" corner status instances nets unannotated annotated "c2p slew min, median, max (ns)"]
  foreach corner $::env(CORNERS) {
    set figures [read_result $results/flat.$corner.tsv]
    set status [value $figures status]
    if {$status ne "ok"} {
      lappend failures "flat $corner: [reason $figures flat.$corner]"
    }
    puts $out [format "  %-8s %-6s %-10s %-8s %-12s %-11s %s" $corner $status [value $figures instances] \
      [value $figures nets] "[value $figures unannotated] ([lindex [note $figures unannotated] 0] loaded)" \
      "[value $figures annotated_pct]%" \
      "[value $figures c2p_slew_min], [value $figures c2p_slew_median], [value $figures c2p_slew_max]"]
  }
  puts $out ""
  puts $out "Port paths in func mode (ns); arrivals count from the launching clock's edge at its pad"
  set items {
    {ev_data[0]} setup_slack {ev_data[0]} hold_slack
    {out_data[0]} max_arrival {out_data[0]} min_arrival {out_data[0]} setup_slack {out_data[0]} hold_slack
    spi_miso max_arrival spi_miso min_arrival spi_miso setup_slack spi_miso hold_slack
  }
  puts $out [format "  %-8s %-26s %-10s %-10s %s" corner path abstract flat "flat endpoint or launch"]
  foreach corner $::env(CORNERS) {
    set abstract [read_result $results/abstract.$corner.func.tsv]
    set flat [read_result $results/flat.$corner.tsv]
    foreach {port item} $items {
      set key path/$port/$item
      set where [note $flat $key]
      if {[string match *slack $item] && [string match "ev_*" $port]} {
        set where [value $flat path/$port/[string map {slack endpoint} $item]]
      }
      puts $out [format "  %-8s %-26s %-10s %-10s %s" $corner "$port [string map {_ " "} $item]" \
        [value $abstract $key] [value $flat $key] $where]
    }
  }
  if {[info exists ::env(FORWARDED_CLOCK)]} {
    puts $out "  The abstract launches the outputs timed against [lindex $::env(FORWARDED_CLOCK) 0] from that clock's pin, so their"
    puts $out "  arrivals there include its latency. Their slack compares, and their delays from it are compared below."
  }
  puts $out ""

  # Flat netlist in the other modes
  foreach mode [lsearch -all -inline -not -exact $::env(FLAT_MODES) func] {
    puts $out "Flat netlist in $mode mode, with $mode.sdc (ns)"
    puts $out [format "  %-8s %-6s %-12s %-12s %s" corner status "setup slack" "hold slack" "setup and hold endpoints"]
    foreach corner $::env(CORNERS) {
      set figures [read_result $results/flat.$corner.$mode.tsv]
      set status [value $figures status]
      if {$status ne "ok"} {
        lappend failures "flat $corner $mode: [reason $figures flat.$corner.$mode]"
      }
      set port [lindex [split [lindex [dict keys [dict filter $figures key path/*]] 0] /] 1]
      puts $out [format "  %-8s %-6s %-12s %-12s %s" $corner $status [value $figures path/$port/setup_slack] \
        [value $figures path/$port/hold_slack] \
        "[value $figures path/$port/setup_endpoint], [value $figures path/$port/hold_endpoint]"]
    }
    puts $out ""
  }

  # Worst slack of the flat read against the layout flow's own last report,
  # which timed the same parasitics. The two timers differ by a few ps.
  if {[info exists ::env(FLOW_TIMING_LOG)] && $::env(FLOW_TIMING_LOG) ne ""} {
    set log $::env(FLOW_TIMING_LOG)
    set tolerance $::env(FLAT_TOLERANCE)
    set flow {}
    if {[file isfile $log]} {
      set in [open $log]
      foreach line [split [read $in] \n] {
        if {[regexp {^\s+(\S+)\s+(setup|hold)\s+worst\s+(-?[0-9.]+) ns} $line -> scene kind slack]} {
          dict set flow $scene $kind $slack
        }
      }
      close $in
    } else {
      lappend failures "no flow timing log $log"
    }
    puts $out "Worst slack of the flat read against the layout flow's last report, $log (ns)"
    puts $out [format "  %-12s %-8s %-6s %-9s %-9s %-10s %-9s %s" mode corner kind flat flow difference tolerance verdict]
    foreach mode $::env(FLAT_MODES) {
      foreach corner $::env(CORNERS) {
        set figures [read_result $results/flat.$corner[expr {$mode eq "func" ? "" : ".$mode"}].tsv]
        set scene [expr {$mode eq "func" ? $corner : "[string map {scan_enable enable} $mode]_$corner"}]
        foreach {kind key} {setup worst_setup hold worst_hold} {
          set flat [value $figures $key]
          set reference [expr {[dict exists $flow $scene $kind] ? [dict get $flow $scene $kind] : "-"}]
          if {![string is double -strict $flat] || ![string is double -strict $reference]} {
            set difference -
            set verdict FAIL
          } else {
            set difference [format %+.4f [expr {$flat - $reference}]]
            set verdict [expr {abs($flat - $reference) <= $tolerance ? "ok" : "FAIL"}]
          }
          if {$verdict ne "ok"} {
            lappend failures "flat worst $kind $mode $corner: $flat, flow $reference"
          }
          puts $out [format "  %-12s %-8s %-6s %-9s %-9s %-10s %-9s %s" $mode $corner $kind $flat $reference \
            $difference $tolerance $verdict]
        }
      }
    }
    puts $out ""
  }

  # Forwarded clock on both views. The abstract's arrivals at the clock pin
  # come from the model's arc, and the outputs' delays from the clock from
  # their arcs to it.
  if {[info exists ::env(FORWARDED_CLOCK)]} {
    set clock [lindex $::env(FORWARDED_CLOCK) 0]
    set tolerance $::env(FORWARDED_TOLERANCE)
    puts $out "$clock in func mode (ns): its arrival at its pin from the clk edge, and each output's delay from it"
    puts $out [format "  %-8s %-26s %-9s %-9s %-10s %-9s %s" corner item abstract flat difference tolerance verdict]
    set compared 0
    foreach corner $::env(CORNERS) {
      set abstract [read_result $results/abstract.$corner.func.tsv]
      set flat [read_result $results/flat.$corner.tsv]
      set keys {forwarded/clock_early forwarded/clock_late}
      foreach figures [list $flat $abstract] {
        foreach key [dict keys [dict filter $figures key forwarded/*_delay]] {
          if {$key ni $keys} {
            lappend keys $key
          }
        }
      }
      if {[llength $keys] == 2} {
        lappend failures "$clock $corner: no output timed against it"
      }
      foreach key $keys {
        set model [value $abstract $key]
        set reference [value $flat $key]
        set item [string map {forwarded/ "" / " " clock_early "clock early" clock_late "clock late" _delay " delay"} $key]
        if {![string is double -strict $model] || ![string is double -strict $reference]} {
          set difference -
          set verdict FAIL
        } else {
          set difference [format %+.4f [expr {$model - $reference}]]
          set verdict [expr {abs($model - $reference) <= $tolerance ? "ok" : "FAIL"}]
        }
        if {$verdict ne "ok"} {
          lappend failures "$clock $corner $item: abstract $model, flat $reference"
        }
        incr compared
        puts $out [format "  %-8s %-26s %-9s %-9s %-10s %-9s %s" $corner $item $model $reference $difference \
          $tolerance $verdict]
      }
    }
    puts $out ""
  }
  if {[llength $failures]} {
    puts $out "handoff-readback FAIL: [join $failures {; }]"
  } else {
    set forwarded_note ""
    if {[info exists ::env(FORWARDED_CLOCK)]} {
      set forwarded_note ", and $compared figures of [lindex $::env(FORWARDED_CLOCK) 0] agree within $::env(FORWARDED_TOLERANCE) ns"
    }
    puts $out "handoff-readback PASS: every view read and linked in [llength $::env(CORNERS)] corners$forwarded_note"
  }
  close $out
  set in [open $::env(REPORT_FILE)]
  puts -nonewline [read $in]
  close $in
  exit [expr {[llength $failures] ? 1 : 0}]
}

puts "handoff-readback: unknown step '$step'"
exit 1
