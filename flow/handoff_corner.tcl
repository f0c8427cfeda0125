# Timing model and parasitics of the routed chip at one corner

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries of the corner
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] stdcell_lib io_lib sram_corner
read_liberty $PLATFORM_DIR/lib/$stdcell_lib.lib
read_liberty $PLATFORM_DIR/lib/$io_lib.lib
foreach macro [list $BANK_MASTER $BUFFER_MASTER] {
  read_liberty $KIT_REF/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Routed design
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Functional constraints without the board's driving cells, which the model
# would otherwise count into every input arc
set sdc_in [open $::env(SDC_FILE)]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set model_sdc $out_dir/$corner.model.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] \n]
close $sdc_out
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Parasitics of the corner as the routed stages extracted them. The pad port
# nets carry no wire and stay unannotated, so the model times them with the
# pad's pin capacitance and the board load, as sign-off does.
set spef $::env(SPEF_BASE).$corner.spef
if {![file exists $spef]} {
  error "no parasitics $spef for corner $corner"
}
file copy -force $spef $out_dir/$DESIGN_NAME.$corner.spef
read_spef $out_dir/$DESIGN_NAME.$corner.spef

# Timing model. Where a clock is forwarded, the writer's model is kept as
# CORNER.model.lib and completed outside this session.
set model_lib $out_dir/$DESIGN_NAME.$corner.lib
if {[info exists ::env(FORWARDED_CLOCK)]} {
  set model_lib $out_dir/$corner.model.lib
}
write_timing_model -library_name ${DESIGN_NAME}_$corner $model_lib
report_checks -path_delay max -format end

# Forwarded clock
if {[info exists ::env(FORWARDED_CLOCK)]} {
  source [file join [file dirname [info script]] handoff_forwarded_clock.tcl]
}
