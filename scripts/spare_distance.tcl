# Distance from every flop to the nearest spare-cell group of a layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set limit 150.0
set flops_listed 10

# Spare cells are named by their group: the pattern's first capture is the
# group's name
set group_pattern $::env(SPARE_GROUP_PATTERN)

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spare cells by group, flops by their clock pin (clock gates left out)
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp -- $group_pattern $name -> group]} {
    lappend members($group) [center $inst]
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    lappend flops [list $name {*}[center $inst]]
  }
}
if {$flops eq {}} {
  puts "spare-distance FAIL: no flop in $::env(DEF_FILE)"
  exit 1
}
if {![array exists members]} {
  puts "spare-distance FAIL: no instance matching $group_pattern in $::env(DEF_FILE)"
  exit 1
}

# After an ECO only whole groups count, those whose gates and mux still have
# every input on a tie cell
set whole_only [expr {[info exists ::env(SPARE_WHOLE_ONLY)] && $::env(SPARE_WHOLE_ONLY)}]
set used_groups {}
if {$whole_only} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp -- $group_pattern $name -> group]} continue
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst findITerm CLK] ne "NULL"} continue
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set tied 0
      if {[$pin getNet] ne "NULL"} {
        foreach other [[$pin getNet] getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        dict set used_groups $group 1
      }
    }
  }
  foreach group [dict keys $used_groups] {
    unset members($group)
  }
  puts "spare groups in use: [llength [dict keys $used_groups]] ([join [lsort [dict keys $used_groups]] {, }]), left whole: [array size members]"
}

# Each group at the mean position of its cells
set groups {}
set sizes {}
set spread 0.0
set count 0
foreach group [array names members] {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members($group) {lindex $member 0}]] / [llength $members($group)]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members($group) {lindex $member 1}]] / [llength $members($group)]}]
  foreach member $members($group) {
    set spread [expr {max($spread, hypot([lindex $member 0] - $x, [lindex $member 1] - $y))}]
  }
  lappend groups [list $group $x $y]
  lappend sizes [llength $members($group)]
  incr count [llength $members($group)]
}
set sizes [lsort -integer $sizes]
puts [format "%d spare cells in %d groups of %d to %d cells, cells at most %.1f um from their centre, %d flops" \
  $count [llength $groups] [lindex $sizes 0] [lindex $sizes end] $spread [llength $flops]]

# Nearest group of every flop. A group is as far as its farthest cell, so
# that every kind of spare cell lies within the limit, which legalization
# can spread well apart from the group's centre.
set worst 0.0
set far {}
foreach flop $flops {
  lassign $flop name x y
  set nearest {}
  set distance Inf
  foreach group $groups {
    if {hypot([lindex $group 1] - $x, [lindex $group 2] - $y) >= $distance} continue
    set d 0.0
    foreach member $members([lindex $group 0]) {
      set d [expr {max($d, hypot([lindex $member 0] - $x, [lindex $member 1] - $y))}]
    }
    if {$d < $distance} {
      set distance $d
      set nearest $group
    }
  }
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    lappend far [list $name $x $y $distance [lindex $nearest 0]]
  }
}
set shown 0
foreach flop [lsort -real -decreasing -index 3 $far] {
  if {$shown == $flops_listed} break
  lassign $flop name x y distance spare
  puts [format "  %.1f um: %s at (%.1f, %.1f), nearest group %s" $distance $name $x $y $spare]
  incr shown
}

# After an ECO the figure is the start of the next one, while the limit
# stays with the placement's groups
if {$whole_only} {
  puts [format "spare-coverage REPORT: farthest flop %.1f um from a whole spare group, %d of %d flops beyond %.0f um, %d groups left whole" \
    $worst [llength $far] [llength $flops] $limit [llength $groups]]
  exit 0
}
set figure [format "farthest flop %.1f um from a spare group, limit %.0f um" $worst $limit]
if {$far ne {}} {
  puts "spare-distance FAIL: $figure, [llength $far] of [llength $flops] flops beyond it"
  exit 1
}
puts "spare-distance PASS: $figure, [llength $groups] groups"
