# Clock gate table over the modes, from the rows of each mode's timing run.
# Arguments: the report file, then pairs of mode name and rows file.

set report_file [lindex $argv 0]
set mode_files [lrange $argv 1 end]

# A root gate's enable needs this share of its clock period in hand
set root_margin_pct 10.0

set modes {}
set gates {}
foreach {mode file} $mode_files {
  lappend modes $mode
  if {![file exists $file]} {
    puts "clock-gates FAIL: no rows for $mode ($file)"
    exit 1
  }
  set handle [open $file]
  set rows 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name kind registers below slack period
    if {$name eq {} || $kind ni {root leaf} || ![string is integer -strict $registers]} {
      puts "clock-gates FAIL: unreadable row in $file: $line"
      exit 1
    }
    if {$mode eq [lindex $modes 0]} {
      lappend gates $name
      set info($name) [list $kind $registers $below]
    }
    set slack_of($mode,$name) $slack
    set period_of($mode,$name) $period
    incr rows
  }
  close $handle
  if {$rows == 0} {
    puts "clock-gates FAIL: $file holds no gate"
    exit 1
  }
}

set out [open $report_file w]
puts $out [format "%-4s %-58s %9s %6s %s" kind gate registers gates [join [lmap mode $modes {format %9s $mode}] " "]]
set failures {}
set counts {root 0 leaf 0}
foreach kind {root leaf} {
  foreach name [lsort $gates] {
    lassign $info($name) gate_kind registers below
    if {$gate_kind ne $kind} continue
    dict incr counts $kind
    set cells {}
    set timed 0
    foreach mode $modes {
      set value $slack_of($mode,$name)
      if {$value eq {}} {
        lappend cells [format %9s n/a]
        continue
      }
      incr timed
      lappend cells [format %9.3f $value]
      set period $period_of($mode,$name)
      if {![info exists worst($kind,$mode)] || $value < [lindex $worst($kind,$mode) 0]} {
        set worst($kind,$mode) [list $value $name $period]
      }
      if {$kind eq "root" && $value < $period * $root_margin_pct / 100.0} {
        lappend failures [format "%s in %s: %.3f ns of %.3f ns" $name $mode $value $period]
      }
    }
    if {$kind eq "root" && $timed == 0} {
      lappend failures "$name: no mode times its enable"
    }
    puts $out [format "%-4s %-58s %9d %6d %s" $kind $name $registers $below [join $cells " "]]
  }
}
close $out

puts [format "clock gates: %d roots, %d leaves" [dict get $counts root] [dict get $counts leaf]]
foreach kind {root leaf} {
  foreach mode $modes {
    if {[info exists worst($kind,$mode)]} {
      lassign $worst($kind,$mode) value name period
      puts [format "  worst %s enable slack in %-8s %7.3f ns (%4.1f%% of %.3f ns) at %s" \
        $kind $mode $value [expr {100.0 * $value / $period}] $period $name]
    } else {
      puts [format "  worst %s enable slack in %-8s none timed" $kind $mode]
    }
  }
}
if {[dict get $counts root] == 0 || [dict get $counts leaf] == 0} {
  puts "clock-gates FAIL: no root or no leaf gate found"
  exit 1
}
if {$failures ne {}} {
  puts "clock-gates FAIL: [llength $failures] root gate enables within $root_margin_pct% of the period"
  foreach line $failures {
    puts "  $line"
  }
  exit 1
}
puts "clock-gates PASS: every root gate enable has $root_margin_pct% of its period or more in hand"
