# Worst setup and hold slack of every clock group and port group in one mode
# at one corner, on the sign-off command's layout and parasitics.
#
# Clock groups are register-to-register paths (macros included) by launch and
# capture clock: one clock, a pair of synchronous clocks, or a crossing bound
# by set_max_delay. Port groups are the paths from or to the pads of one side
# of the die. rst_n, bound by set_max_delay alone, is a group of its own.
#
# Environment: SIGNOFF_DIR (a sign-off run's output), CORNER, MODE, SDC_FILE,
# TSV_FILE. Each line of the TSV is: mode corner group check slack (ns)
# startpoint endpoint paths read; a group with no path writes none. The run ends with
# "group-slack DONE", which the summary requires.

foreach name {SIGNOFF_DIR CORNER MODE SDC_FILE TSV_FILE} {
  if {![info exists ::env($name)]} {
    puts "group-slack FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Sides of the die by port, from the pad ring
set sides {
  west  {ev_valid ev_data[*]}
  east  {out_valid out_frame out_data[*] shot_start laser_trig}
  north {spi_cs_n spi_mosi spi_miso scan_en}
}

set out [open $::env(TSV_FILE) w]
array set worst {}

proc pin_name {pin} { return [get_full_name $pin] }

proc is_port {pin} { return [$pin is_top_level_port] }

# Keep the worst path of each group and check
proc keep {group check path} {
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} return
  set key "$group\t$check"
  if {![info exists ::worst($key)]} {
    set ::worst($key) [list $slack {} {} 0]
  }
  lassign $::worst($key) best start end count
  incr count
  if {$slack <= $best} {
    set ::worst($key) [list $slack [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]] $count]
  } else {
    set ::worst($key) [list $best $start $end $count]
  }
}

proc paths {check args} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  return [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 4 -sort_by_slack {*}$args]
}

# Register-to-register paths by clock pair. Up to four paths per endpoint are
# read, so that a port path to an endpoint does not hide a register path.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach launch $clocks {
  foreach capture $clocks {
    foreach check {setup hold} {
      foreach path [paths $check -from [get_clocks $launch] -to [get_clocks $capture]] {
        if {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]]} continue
        set group [expr {$launch eq $capture ? $launch : "$launch to $capture"}]
        keep $group $check $path
      }
    }
  }
}

# Ports by side, inputs and outputs apart
foreach {side patterns} $sides {
  set ports [get_ports -quiet $patterns]
  set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
  set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
  foreach check {setup hold} {
    if {[llength $inputs]} {
      foreach path [paths $check -from $inputs] { keep "$side inputs" $check $path }
    }
    if {[llength $outputs]} {
      foreach path [paths $check -to $outputs] { keep "$side outputs" $check $path }
    }
  }
}

# The forwarded clock's own data: every path captured at out_clk
foreach check {setup hold} {
  if {[llength [get_clocks -quiet out_clk]]} {
    foreach path [paths $check -to [get_clocks out_clk]] { keep "out_clk" $check $path }
  }
}

# The asynchronous reset input, bound by set_max_delay
foreach check {setup hold} {
  foreach path [paths $check -from [get_ports rst_n]] { keep "rst_n" $check $path }
}

foreach key [lsort [array names worst]] {
  lassign $worst($key) slack start end count
  puts $out [join [list $mode $corner $key [format %.3f $slack] $start $end $count] \t]
}
close $out
puts "group-slack DONE: [array size worst] groups and checks in $mode at $corner"
