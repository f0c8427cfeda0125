# Standard-cell power between pixels against a fuse pass with the output bus
# streaming, each from the activity of a netlist simulation

source [file join [file dirname [info script]] .. flow settings.tcl]

set limit_pct 15.0
if {[info exists ::env(IDLE_LIMIT_PCT)] && $::env(IDLE_LIMIT_PCT) ne ""} {
  set limit_pct $::env(IDLE_LIMIT_PCT)
}

# A revision may also bound the idle power itself, in mW
set limit_mw ""
if {[info exists ::env(IDLE_LIMIT_MW)]} {
  set limit_mw $::env(IDLE_LIMIT_MW)
}
set least_annotated_pct 95.0

# Typical corner, as for the power figures of sign-off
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
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Core cells of the layout; macros and pad cells are left out
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL"} {
      puts "power-idle FAIL: [$inst getName] of the layout is not in the timing database"
      exit 1
    }
    lappend cells $cell
  }
}

# Power of the core cells in milliwatts, after checking that the activity
# reaches the pins of the design
proc core_power {activity} {
  global cells scene least_annotated_pct
  read_vcd -scope $::env(VCD_SCOPE) $activity
  tee -variable annotation -quiet {report_activity_annotation}
  puts -nonewline $annotation
  set annotated 0
  set missing 0
  regexp -line {^vcd\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> missing
  set total [expr {$annotated + $missing}]
  if {$total == 0 || 100.0 * $annotated / $total < $least_annotated_pct} {
    puts "power-idle FAIL: $activity annotates $annotated of $total pins, below $least_annotated_pct%"
    exit 1
  }
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  return [expr {$sum * 1000.0}]
}

set idle_mw [core_power $::env(IDLE_VCD)]
set full_mw [core_power $::env(FULL_VCD)]
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]

puts [format "standard cells: idle %.3f mW, full load %.3f mW" $idle_mw $full_mw]
set figure [format "idle %.3f mW / full load %.3f mW = %.1f%%, limit %.0f%%" $idle_mw $full_mw $ratio_pct $limit_pct]
if {$limit_mw ne ""} {
  set figure [format "idle %.3f mW / full load %.3f mW = %.2f%%, limits %.1f%% and %.2f mW" \
    $idle_mw $full_mw $ratio_pct $limit_pct $limit_mw]
}
if {$ratio_pct > $limit_pct || ($limit_mw ne "" && $idle_mw > $limit_mw)} {
  puts "power-idle FAIL: $figure"
  exit 1
}
puts "power-idle PASS: $figure"
