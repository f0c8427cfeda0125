# Timing of a final layout, in every mode and corner, on the parasitics that
# the filler stage extracted and the ECO stage kept, under the constraints of
# the settings in use. A speed grade, whose constraints differ from those the
# layout was made with, is timed so without a new layout stage. Nothing is
# written but the report.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

add_routed_scenes
read_routed [file rootname $::env(INPUT_DB)]
report_corners "Final layout, under $::env(SDC_FILE) and the modes of the settings"
