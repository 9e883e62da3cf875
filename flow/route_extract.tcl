# ===========================================================================
# route_extract.tcl : parasitics of the routed database
# ===========================================================================
# Extraction drops the router's patches from the session's wiring, so it
# runs in a session of its own and the database is not written back.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

# EXTRACT_INPUT names another routed database (revision A's rerouting ECO,
# 5_3_1_eco_route); the SPEF takes its name.
set extract_input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "5_2_route"}]
set stage_start [clock seconds]
open_corner_stage $extract_input.odb
extract_routed $build_dir/$extract_input.spef
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
