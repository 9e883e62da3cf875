# ===========================================================================
# final.tcl : final database, netlist, DEF, parasitics and timing
# ===========================================================================
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] rvt.tcl]

set stage_start [clock seconds]
open_corner_stage 5_3_eco.odb
set unwired [unwired_nets]
if {[llength $unwired]} {
  error "[llength $unwired] signal nets have no wiring: [lrange $unwired 0 9]"
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Fill, decap and taps have no Liberty view and stay out of the netlist.
# Any other cell without a view stops the stage: run a8's first final stage
# read no RVT view and so dropped its RVT cell from the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_cells [$master getName]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical_cells && ![regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    error "[$inst getName] ($name) has no timing view"
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The SPEF goes in ahead of the SDC, whose port budgets count from the
# clock arrival in hand.
extract_routed $build_dir/6_final.spef [dict keys $timing_corners]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_routed_spef $build_dir/6_final.spef [dict keys $timing_corners]
puts "Extracted after [expr {[clock seconds] - $stage_start}] s"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
set timing $report_dir/6_final_timing.rpt
file delete $timing
report_corner_timing "final, extracted" $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing
report_clock_tree 6_final
set channel [open $timing a]
puts $channel [format "restart-controlled registers: worst setup %.1f ps" [restart_slack]]
close $channel
report_cell_usage -file $report_dir/6_final_cells.json

puts "Stage time [expr {[clock seconds] - $stage_start}] s"
