# ===========================================================================
# route_markers.tcl : the detailed router's first iteration, for its markers
# ===========================================================================
# Places fill and runs the detailed router on the global-route database as
# the routing stage does (flow/detail_route.tcl), but stops after its first
# iteration (-droute_end_iter 0), so that the marker report and a DEF of
# that state can be read (scripts/route_markers.py, scripts/layout_image.py
# --markers). Writes into MARKERS_DIR; nothing is written back to the flow.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

if {![info exists ::env(MARKERS_DIR)]} {
  error "MARKERS_DIR is not set"
}
set out $::env(MARKERS_DIR)
file mkdir $out
set stage_start [clock seconds]
open_stage 5_1_grt.odb

set fill_cells {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_${flavour}
  }
}
filler_placement $fill_cells
global_connect
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
file delete $out/iter0_drc.rpt
detailed_route -output_drc $out/iter0_drc.rpt -verbose 1 -droute_end_iter 0
if {![file exists $out/iter0_drc.rpt]} {
  error "the router wrote no marker report"
}
write_def $out/iter0.def
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
