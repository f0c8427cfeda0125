# Modes and corners from the clock tree on: functional mode at the slow and
# fast corners, and scan shift, whose inputs are timed against the test clock
# at the pad and need hold repair of their own. Sourced once the tree is built.

# Every library is read before the first scene is defined, since
# read_liberty asks for a corner after that
foreach lib [concat $FAST_LIB_FILES $TYP_LIB_FILES] {
  read_liberty $lib
}
set ::clock_tree_built 1

# The first named mode takes the place of the one that setup read, and
# starts empty
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_scene slow -mode func -liberty $LIB_FILES
define_scene fast -mode func -liberty $FAST_LIB_FILES

set_mode shift
read_sdc $SHIFT_SDC
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $LIB_FILES
define_scene shift_fast -mode shift -liberty $FAST_LIB_FILES

# Scenes that the reports cover, each with its corner
set ::scene_corners {slow slow fast fast shift_slow slow shift_fast fast}

# The scan enable change, where the settings time it
if {$SCAN_ENABLE_SDC ne {}} {
  set_mode scan_enable
  read_sdc $SCAN_ENABLE_SDC
  set_propagated_clock [all_clocks]
  define_scene enable_slow -mode scan_enable -liberty $LIB_FILES
  define_scene enable_fast -mode scan_enable -liberty $FAST_LIB_FILES
  lappend ::scene_corners enable_slow slow enable_fast fast
}

set_mode func

# The routed layout is also timed at the typical corner and in the capture
# and BIST modes, as sign-off times it
proc add_routed_scenes {} {
  define_scene typ -mode func -liberty $::TYP_LIB_FILES
  set_mode shift
  define_scene shift_typ -mode shift -liberty $::TYP_LIB_FILES
  foreach {mode sdc} [list capture $::CAPTURE_SDC bist $::BIST_SDC] {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $::LIB_FILES
    define_scene ${mode}_typ -mode $mode -liberty $::TYP_LIB_FILES
    define_scene ${mode}_fast -mode $mode -liberty $::FAST_LIB_FILES
  }
  set_mode func
  set ::scene_corners {
    slow slow typ typ fast fast
    shift_slow slow shift_typ typ shift_fast fast
    capture_slow slow capture_typ typ capture_fast fast
    bist_slow slow bist_typ typ bist_fast fast
  }
  if {$::SCAN_ENABLE_SDC ne {}} {
    set_mode scan_enable
    define_scene enable_typ -mode scan_enable -liberty $::TYP_LIB_FILES
    set_mode func
    lappend ::scene_corners enable_slow slow enable_typ typ enable_fast fast
  }
}

# Nominal extraction of the routed wires, written as one SPEF a corner.
# set_layer_rc keeps its estimation values in the database's layers, where
# the extraction reads them, so the technology LEF's resistances stand for
# the extraction and the estimation values come back after it. Nets without
# a routed wire stay out of the files, as in sign-off. A pad's port net is
# one: it joins only the pad, its bond pad and the port, and its pin shapes
# are already in the pad's Liberty capacitance and the board load.
proc extract_routed {base} {
  set tech [ord::get_db_tech]
  set estimation {}
  foreach layer [$tech getLayers] {
    dict set estimation [$layer getName] [$layer getResistance]
  }
  set lef [open $::TECH_LEF]
  set layer_name {}
  set restored 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} continue
    if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $layer_name} {
      set layer_name {}
    } elseif {$layer_name ne {} && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer_name] setResistance $ohms
      incr restored
    }
  }
  close $lef
  if {$restored == 0} {
    error "no layer resistance found in $::TECH_LEF"
  }

  extract_parasitics -ext_model_file $::RCX_RULES
  set wired {}
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
      incr unwired
      continue
    }
    lappend wired [$net getName]
  }
  write_spef -nets $wired $base.spef
  puts "Extracted [llength $wired] routed nets, left out $unwired without a wire"

  dict for {name ohms} $estimation {
    [$tech findLayer $name] setResistance $ohms
  }

  set spef [open $base.spef]
  set text [read $spef]
  close $spef
  foreach {corner scale} $::RC_CORNER_SCALE {
    set scaled $text
    if {![regsub -line {^\*C_UNIT .*$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "$base.spef has no C_UNIT line"
    }
    set out [open $base.$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
}

# Each scene reads the parasitics of its corner
proc read_routed {base} {
  foreach {scene corner} $::scene_corners {
    read_spef -corner $scene $base.$corner.spef
  }
}

# Worst slack, failing endpoints and their total, setup and hold in each scene
proc report_corners {heading} {
  puts $heading
  foreach {scene corner} $::scene_corners {
    foreach {kind check} {max setup min hold} {
      set worst [lindex [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set failing [find_timing_paths -path_delay $kind -scenes $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
      puts [format "  %-12s %-5s worst %7.3f ns  failing %5d  total %9.3f ns  at %s" $scene $check \
        [get_property $worst slack] [llength $failing] $total [get_full_name [get_property $worst endpoint]]]
    }
  }
}
