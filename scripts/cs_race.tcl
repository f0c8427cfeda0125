# Hold against the rise of spi_cs_n through the clears of the SPI frame registers

# Parasitics of every corner, beside the layout
set base [file rootname $::env(INPUT_DB)]
set corners {slow typ fast}
foreach corner $corners {
  if {![file exists $base.$corner.spef]} {
    puts "cs-race FAIL: no parasitics $base.$corner.spef"
    exit 1
  }
}

source [file join [file dirname [info script]] .. flow setup.tcl]

# Functional mode at three corners
foreach lib [concat $FAST_LIB_FILES $TYP_LIB_FILES] {
  read_liberty $lib
}
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_scene slow -mode func -liberty $LIB_FILES
define_scene typ -mode func -liberty $TYP_LIB_FILES
define_scene fast -mode func -liberty $FAST_LIB_FILES

# A file of another layout reads with warnings and leaves nets without
# parasitics, so any warning stops the check
foreach corner $corners {
  tee -variable spef_messages -quiet [list read_spef -corner $corner $base.$corner.spef]
  puts -nonewline $spef_messages
  set spef_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $spef_messages]
  if {$spef_warnings ne {}} {
    puts "cs-race FAIL: $base.$corner.spef does not read cleanly: [lindex $spef_warnings 0]"
    exit 1
  }
}

# The timer leaves the clear-to-output arcs out unless told
set sta_preset_clear_arcs_enabled 1

# Endpoint groups, the first match taking an endpoint
set spi u_core/u_spi_slave
set groups [list \
  wr_addr_q             $spi/wr_addr_q*     required \
  wr_data_q             $spi/wr_data_q*     required \
  rd_addr_q             $spi/rd_addr_q*     required \
  wr_req_q              $spi/wr_req_q*      optional \
  rd_req_q              $spi/rd_req_q*      optional \
  "u_write_cg enable"   $spi/u_write_cg/*   required \
  "u_read_cg enable"    $spi/u_read_cg/*    required \
  "u_command_cg enable" $spi/u_command_cg/* optional \
  "other endpoints"     *                   optional]

# The clear that a path passes: an input of a register, other than its
# clock, that the path leaves through the register's output
set sequential {}
proc clear_pin {path} {
  foreach point [lrange [get_property $path points] 0 end-1] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock]} continue
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set name [get_name $cell]
    if {![dict exists $::sequential $name]} {
      dict set ::sequential $name [get_property $cell is_sequential]
    }
    if {[dict get $::sequential $name]} {
      return [get_full_name $pin]
    }
  }
  return {}
}

# Worst hold path of each group at each corner. Up to four paths are read
# for each endpoint, so that a path through one clear does not hide another.
# A path that passes no clear and ends at a clear pin is its removal check,
# which sign-off times, and any other such path stays in its group.
set worst {}
set endpoints {}
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -from [get_ports spi_cs_n] -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 4]
  set kept {}
  set direct {}
  set clears {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    set clear [clear_pin $path]
    if {$clear eq {}} {
      lappend direct $endpoint $slack
    } else {
      dict set clears $clear 1
      lappend kept $endpoint $slack [file dirname $clear]
    }
  }
  set removal 0
  foreach {endpoint slack} $direct {
    if {[dict exists $clears $endpoint]} {
      incr removal
    } else {
      lappend kept $endpoint $slack "no clear"
    }
  }
  puts "$corner: [llength $paths] paths from spi_cs_n, [expr {[llength $kept] / 3}] kept,\
    $removal removal checks left out, [dict size $clears] clears passed"

  foreach {endpoint slack clear} $kept {
    foreach {group pattern need} $groups {
      if {[string match $pattern $endpoint]} break
    }
    dict set endpoints $group $endpoint 1
    if {![dict exists $worst $group $corner] || $slack < [lindex [dict get $worst $group $corner] 0]} {
      dict set worst $group $corner [list $slack $clear $endpoint]
    }
  }
}

# Table, and the verdict on it
set lines [list "Hold from spi_cs_n through the SPI frame clears, functional mode" \
  "Layout $::env(INPUT_DB), constraints $::env(SDC_FILE)" "" \
  [format "%-20s %9s %8s %8s %8s   %s" group endpoints "slow ns" "typ ns" "fast ns" "worst path (clear, endpoint)"]]
set failures {}
set negative 0
set least {}
foreach {group pattern need} $groups {
  set row [format "%-20s %9d" $group [expr {[dict exists $endpoints $group] ? [dict size [dict get $endpoints $group]] : 0}]]
  set group_worst {}
  foreach corner $corners {
    if {![dict exists $worst $group $corner]} {
      append row [format " %8s" none]
      if {$need eq "required"} {
        lappend failures "no path to $group at $corner"
      }
      continue
    }
    lassign [dict get $worst $group $corner] slack clear endpoint
    append row [format " %+8.3f" $slack]
    if {$slack < 0} {
      incr negative
    }
    if {$group_worst eq {} || $slack < [lindex $group_worst 0]} {
      set group_worst [list $slack $clear $endpoint $corner]
    }
  }
  if {$group_worst ne {}} {
    lassign $group_worst slack clear endpoint corner
    append row "   $clear to $endpoint at $corner"
    if {$least eq {} || $slack < [lindex $least 0]} {
      set least [list $slack $corner $group]
    }
  }
  lappend lines $row
}

if {$least eq {}} {
  lappend failures "no path from spi_cs_n through a clear"
} elseif {$negative > 0} {
  lassign $least slack corner group
  set failures [linsert $failures 0 [format "negative hold slack in %d group corners, worst %+.3f ns at %s (%s)" \
    $negative $slack $corner $group]]
}
lappend lines ""
if {$failures eq {}} {
  lassign $least slack corner group
  lappend lines [format "cs-race PASS: worst hold slack %+.3f ns at %s (%s)" $slack $corner $group]
} else {
  foreach failure $failures {
    lappend lines "cs-race FAIL: $failure"
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failures eq {} ? 0 : 1}]
