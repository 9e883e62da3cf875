# ===========================================================================
# global_route.tcl : global routing, antennas and routed timing
# ===========================================================================
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]

set stage_start [clock seconds]
open_corner_stage 4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_flow_parasitics

set timing $report_dir/5_1_grt_timing.rpt
file delete $timing

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# Signals stay on M2 to M7 with pin access on M1, and M8 and M9 carry the
# supply. In run a1 the router's first iteration left 25,742 violations,
# most of them pin access on M2 (end-of-line keep-out, spacing, shorts)
# under global routes that filled M2 and M3 as much as the upper layers.
# M2 and M3 keep more of their tracks free for pin access.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_corner_timing "global route" $timing
report_clock_tree 5_1_grt_first
puts "Routed after [expr {[clock seconds] - $stage_start}] s"

# ---------------------------------------------------------------------------
# Repair with routed parasitics
# ---------------------------------------------------------------------------
# Each repair is legalized and its nets routed again incrementally.
# Slew, capacitance and fanout with a margin, since no design repair runs
# between here and the extracted database (run a1: 58 pins over the 320 ps
# Liberty slew at SS after routing, worst 367 ps).
#
# The func SDC holds scan_en and scan_mode constant by case analysis, and
# repair_design passes over nets that case analysis holds constant (so
# placement frees scan_en while it repairs). Here they stayed held in runs
# a1 to a3, so no repair after placement saw the scan-enable nets: run a3's
# extracted database had 35 scan-enable pins over 320 ps at FF, on nets that
# one BUFx24 drives to 60 to 86 loads, which only a repair with new cells
# after routing and a second whole routing closed (run a9). Both ports are
# freed while the design is repaired.
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 $scan_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
set buffers_before [llength [get_cells -quiet hold*]]
repair_setup
repair_hold
global_connect
puts "Hold buffers and delay cells: [expr {[llength [get_cells -quiet hold*]] - $buffers_before}] added"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt

estimate_parasitics -global_routing
report_corner_timing "global route, after repair" $timing
set channel [open $timing a]
puts $channel [format "restart-controlled registers: worst setup %.1f ps" [restart_slack]]
close $channel
puts "Repaired after [expr {[clock seconds] - $stage_start}] s"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules, so both steps are
# expected to find nothing. They stay, so that a kit with rules is covered.
repair_antennas -iterations 5
check_antennas -report_file $report_dir/5_1_grt_antennas.rpt

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
check_placement -verbose
check_supplies
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing
report_clock_tree 5_1_grt

# Pins over the repair's slew target on the global-route estimate, at any
# corner, with the scan ports freed (slew_violators, eco_slew.tcl; clock
# nets left out), after the Liberty-limit report above, since the count
# sets a limit of its own for the design while it reads. The ECO's slew
# split works to the same target on the extracted wiring.
unset_case_analysis $scan_ports
set slew_target [expr {320.0 * (100 - $design_margin) / 100}]
set slew_over [slew_violators $slew_target]
set_case_analysis 0 $scan_ports
set channel [open $timing a]
puts $channel [format "data pins over the %.1f ps slew target: %d %s" $slew_target [llength $slew_over] \
  [lrange $slew_over 0 19]]
close $channel
puts [format "Data pins over the %.1f ps slew target on the global-route estimate: %d" $slew_target [llength $slew_over]]

write_db $build_dir/5_1_1_grt.odb
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
