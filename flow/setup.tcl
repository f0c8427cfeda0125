# Common start of every stage: kit, design, constraints

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(NUM_CORES)
set RESULTS_DIR $::env(RESULTS_DIR)
file mkdir $RESULTS_DIR

# Libraries at the slow corner
foreach lib $LIB_FILES {
  read_liberty $lib
}

# Design: the netlist at the first stage, the previous stage's database after it
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $DESIGN_NAME
}

# Constraints (with their on-chip variation and uncertainty) and wire model.
# A constraint whose object is not found is only a warning, and it would be
# lost, so any warning while the file is read stops the stage.
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} $sdc_messages]
if {$sdc_warnings ne {}} {
  error "$::env(SDC_FILE) does not read cleanly:\n  [join $sdc_warnings "\n  "]"
}
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

# Every port and endpoint timed in func mode. A port that is the source of a
# clock (the forwarded out_clk) carries no data, and an input without a delay
# passes only when an exception bounds its paths (rst_n by set_max_delay).
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
tee -variable setup_report -quiet {check_setup -verbose}
set untimed {}
set heading {}
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> heading]} continue
  set name [string trim $line]
  if {$name eq {} || $name in $clock_sources} continue
  if {[string match {*input*set_input_delay*} $heading]
      && [find_timing_paths -from [get_ports $name] -path_delay max] ne {}} continue
  lappend untimed "$name: $heading"
}
if {$untimed ne {}} {
  error "untimed in func mode with $::env(SDC_FILE):\n  [join $untimed "\n  "]"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc write_stage {name} {
  write_db $::RESULTS_DIR/$name.odb
  write_def $::RESULTS_DIR/$name.def
}

# The scan enable tree is constant in every mode, so the timer checks no
# fanout on it, and timing repair that removes its buffers can pile the loads
# of several onto one. Its nets and buffers are held as placement built them.
proc hold_scan_enable_tree {} {
  set bterm [$::block findBTerm $::SCAN_ENABLE_PORT]
  if {$bterm eq "NULL"} {
    error "no port $::SCAN_ENABLE_PORT"
  }
  set level {}
  foreach pin [[$bterm getNet] getITerms] {
    set pad [$pin getInst]
    if {[[$pad getMaster] isPad]} {
      lappend level [[$pad findITerm p2c] getNet]
    }
  }
  set nets 0
  set buffers 0
  while {$level ne {}} {
    set next {}
    foreach net $level {
      $net setDoNotTouch 1
      incr nets
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set level $next
  }
  if {$nets < 2} {
    error "no scan enable tree found behind $::SCAN_ENABLE_PORT"
  }
  puts "Scan enable tree held: $nets nets, $buffers buffers and inverters"
}
