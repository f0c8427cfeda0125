# Clock gates of the final layout in one mode: place in the tree, registers
# behind each gate and the setup slack at its enable

set required {DEF_FILE SPEF_FILE SDC_FILE CORNER_LIBS TSV_FILE}
foreach name $required {
  if {![info exists ::env($name)]} {
    puts "clock-gates FAIL: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]

# Tree walk from each gate output, through clock buffers and inverters
proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::CLOCK_GATE_CELL}]
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
proc walk {net} {
  set registers 0
  set gates {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && ![$term isClocked]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[is_gate $inst]} {
      if {[[$term getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    } elseif {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [walk [$out getNet]] more_registers more_gates
          incr registers $more_registers
          lappend gates {*}$more_gates
        }
      }
    } elseif {[$term isClocked] || [$master isBlock]} {
      incr registers
    }
  }
  return [list $registers $gates]
}

set gate_names {}
array set direct {}
array set children {}
array set parent {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set name [$inst getName]
  lappend gate_names $name
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    set direct($name) 0
    set children($name) {}
    continue
  }
  lassign [walk [$output getNet]] direct($name) below
  set children($name) [lmap child $below {$child getName}]
  foreach child $children($name) {
    set parent($child) $name
  }
}
proc registers_behind {name} {
  set total $::direct($name)
  foreach child $::children($name) {
    incr total [registers_behind $child]
  }
  return $total
}

# Enable pins by instance name, since the flat netlist escapes its hierarchy
array set gate_pin {}
foreach cell [get_cells -quiet -filter "ref_name == $CLOCK_GATE_CELL" *] {
  set gate_pin([string map {\\ {}} [get_full_name $cell]]) [get_pins -of_objects $cell -filter "name == GATE"]
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# One row a gate: a root has gates behind it, a leaf only registers. A gate
# that no clock reaches in this mode has no slack.
set rows [open $::env(TSV_FILE) w]
foreach name $gate_names {
  set clean [string map {\\ {}} $name]
  if {![info exists gate_pin($clean)]} {
    puts "clock-gates FAIL: no enable pin found for $clean"
    exit 1
  }
  set kind [expr {[info exists parent($name)] || [llength $children($name)] == 0 ? "leaf" : "root"}]
  set paths [find_timing_paths -to $gate_pin($clean) -path_delay max -group_path_count 1]
  set slack {}
  set period {}
  if {$paths ne {}} {
    set path [lindex $paths 0]
    set slack [format %.4f [get_property $path slack]]
    set period [get_property [get_property $path endpoint_clock] period]
  }
  puts $rows [join [list $clean $kind [registers_behind $name] [llength $children($name)] $slack $period] \t]
}
close $rows
puts "clock gates timed: [llength $gate_names] in [file tail $::env(SDC_FILE)]"
