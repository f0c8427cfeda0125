# Idle power of the clock network by part: the tree's cells by master and
# by where they stand (ahead of the clock gates or behind them), the gates
# and the registers, from the idle activity of a netlist simulation

source [file join [file dirname [info script]] .. flow settings.tcl]

read_liberty $KIT_REF/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $KIT_REF/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $KIT_REF/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $KIT_REF/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $PLATFORM_DIR/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
read_vcd -scope $::env(VCD_SCOPE) $::env(IDLE_VCD)

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]

# A tree cell stands behind a gate when a clock gate's output reaches it
# through tree cells alone
set behind_gate {}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match clkbuf_* [$inst getName]]} continue
    if {[dict exists $behind_gate [$inst getName]]} continue
    dict set behind_gate [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}

proc add {key value} {
  global sums
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

set sums {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [$inst getName]
  set cell [sta::find_instance $name]
  if {$cell eq "NULL"} {
    puts "clock-tree-power FAIL: $name is not in the timing database"
    exit 1
  }
  set power [expr {1000.0 * [lindex [sta::instance_power $cell $scene] 3]}]
  set total [expr {$total + $power}]
  set master_name [$master getName]
  if {[regexp {^clkbuf_(leaf_\d+|\d+)_} $name -> level]} {
    set place [expr {[dict exists $behind_gate $name] ? "behind gates" : "ahead of gates"}]
    if {[string match leaf_* $level]} {
      set place [expr {$place eq "behind gates" ? "leaves behind gates" : "leaves ahead of gates"}]
    }
    add "tree $place" $power
    add "tree $place count" 1
    add "tree cell $master_name" $power
    add "tree cell $master_name count" 1
    if {$power > 0.0005} {
      add "tree cell $master_name active" 1
    }
    add "tree" $power
    add "tree count" 1
  } elseif {$master_name eq $CLOCK_GATE_CELL} {
    add "clock gates" $power
    add "clock gates count" 1
  } elseif {[$master isSequential]} {
    add "registers" $power
    add "registers count" 1
  } else {
    add "other cells" $power
    add "other cells count" 1
  }
}

puts [format "idle standard-cell power %.3f mW" $total]
foreach key [lsort [dict keys $sums]] {
  if {[string match "* count" $key] || [string match "* active" $key]} continue
  set count [dict get $sums "$key count"]
  set active [expr {[dict exists $sums "$key active"] ? [dict get $sums "$key active"] : "-"}]
  puts [format "  %-34s %5.0f cells %5s drawing over 0.5 uW %8.3f mW" $key $count [expr {$active eq "-" ? "-" : int($active)}] [dict get $sums $key]]
}
