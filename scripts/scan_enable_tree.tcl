# Scan enable tree at one corner, on the sign-off command's layout and parasitics

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]

# Libraries and layout
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $signoff_dir/layout/final.odb

# Constraints first, so that the parasitics find their loads
if {[info exists ::env(SCAN_ENABLE_SDC)] && $::env(SCAN_ENABLE_SDC) ne {}} {
  read_sdc $::env(SCAN_ENABLE_SDC)
} else {
  read_sdc constraints/scan_enable.sdc
}
set_propagated_clock [all_clocks]
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

proc pin_slew {pin} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  return [expr {1e9 * max([$vertex slew rise max], [$vertex slew fall max])}]
}

# Tree from the pad's core side: every gate that passes scan_en on, up to
# the scan flops and clock gates, whose SCE pins end it
set pad {}
foreach pin [[[[ord::get_db_block] findBTerm $SCAN_ENABLE_PORT] getNet] getITerms] {
  if {[[[$pin getInst] getMaster] isPad]} {
    set pad [[$pin getInst] getName]
  }
}
set level [get_nets -of_objects [get_pins $pad/p2c]]
set nets 0
set worst_cap {0.0 {}}
set worst_slew {flop {0.0 {}} gate {0.0 {}}}
while {[llength $level]} {
  set next {}
  foreach net $level {
    incr nets
    set capacitance [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
    if {$capacitance > [lindex $worst_cap 0]} {
      set worst_cap [list $capacitance [get_full_name $net]]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "SCE"} {
        set kind [expr {[string match sg13g2_slgcp_* [get_property [get_cells -of_objects $pin] ref_name]] ? "gate" : "flop"}]
        set slew [pin_slew $pin]
        if {$slew > [lindex [dict get $worst_slew $kind] 0]} {
          dict set worst_slew $kind [list $slew [get_full_name $pin]]
        }
      } else {
        lappend next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      }
    }
  }
  set level [lsort -unique $next]
}

puts [format "scan_en tree at %s: %d nets, largest %.1f fF on %s" $corner $nets {*}$worst_cap]
foreach kind {flop gate} {
  puts [format "  worst slew at %s SCE pins: %.3f ns at %s" $kind {*}[dict get $worst_slew $kind]]
}
foreach side {max min} {
  set path [lindex [find_timing_paths -from [get_ports $SCAN_ENABLE_PORT] -path_delay $side -sort_by_slack] 0]
  puts [format "  worst %s slack from scan_en: %.3f ns at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
