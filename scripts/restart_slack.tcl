# ===========================================================================
# restart_slack.tcl : setup slack of the restart-controlled loop endpoints
# ===========================================================================
# Reports the worst setup slack at SS over the context bits that the restart
# select drives (the jitter, burst/gap and playout fields), on the final
# database with its extracted parasitics. Revision B needs at least 50 ps.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow rvt.tcl]

set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef      [file rootname $database].spef

read_timing_views
read_db $database
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
set worst      1e9
set worst_name ""
foreach bit $restart_bits {
  set name [format $restart_register $bit]
  set pin  [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
  if {![llength $pin]} {
    puts "FAIL restart_slack: $name is missing"
    exit 1
  }
  set slack [get_property [lindex $pin 0] slack_max]
  if {$slack < $worst} {
    set worst      $slack
    set worst_name $name
  }
}

set verdict [expr {$worst >= $restart_needed ? "PASS" : "FAIL"}]
puts [format "%s restart_slack: worst %.1f ps at %s over %d endpoints (at least %.0f ps)" \
  $verdict $worst $worst_name [llength $restart_bits] $restart_needed]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
