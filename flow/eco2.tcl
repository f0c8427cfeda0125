# Release 1.2 clean-up of shingle: supply pad links split below the slot width

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

source [file join [file dirname [info script]] pad_links.tcl]

write_db $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v
extract_routed $RESULTS_DIR/final
