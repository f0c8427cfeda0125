# Picture of an ECO: changed nets, spare cells used and the changed registers

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set changes [open $::env(CHANGES_FILE)]
set listed [read $changes]
close $changes

# Highlight groups: nets, spares, registers
foreach name [dict get $listed nets] {
  select -type Net -name $name -highlight 0
}
foreach name [dict get $listed spares] {
  select -type Inst -name $name -highlight 1
}
foreach name [dict get $listed registers] {
  select -type Inst -name $name -highlight 2
}

# Other wiring hidden, so that the changed nets stand out. One picture for
# each changed area.
dict for {name area} [dict get $listed areas] {
  save_image -area $area -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/names false} \
    $::env(IMAGE_PREFIX)_$name.png
}
exit
