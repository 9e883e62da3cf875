# ===========================================================================
# idle_power.tcl : standard-cell power of the idle and workload runs
# ===========================================================================
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
source [file join [file dirname [info script]] .. flow rvt.tcl]

set idle_share_limit 15.0
set annotated_min    95.0
set power_corner     TT

proc fail {message} {
  puts "FAIL idle_power: $message"
  exit 1
}

set database $::env(CHECK_DB)
set scope    $::env(SAIF_SCOPE)
foreach file [list $database $::env(IDLE_SAIF) $::env(WORKLOAD_SAIF)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# ---------------------------------------------------------------------------
# Views at the typical corner
# ---------------------------------------------------------------------------
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [string map [list _${corner}_ _${power_corner}_] $liberty_files] [list $macro_liberty]] {
  if {![file exists $lib]} {
    fail "Liberty file $lib is missing"
  }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Before clock tree synthesis, registers and clock gates sit on the clock
# port's own net and the clocks stay ideal. Once only buffers load that net,
# the clocks are propagated.
set root_net [[$block findBTerm clk_core] getNet]
set clock_tree_built 1
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    set clock_tree_built 0
  }
}
if {[catch {read_sdc $sdc_func} message]} {
  fail "$sdc_func: $message"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A routed database reads the SPEF that sign-off reads. The final stage's
# SPEF beside the database is that file unless it is older than the
# database, which is then extracted afresh as sign-off does it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $database].spef
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  if {[catch {read_routed_spef $spef} message]} {
    fail $message
  }
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  if {![info exists ::env(POWER_SPEF)]} {
    fail "$database has no current SPEF beside it and POWER_SPEF names none to write"
  }
  if {[catch {extract_routed $::env(POWER_SPEF)} message]} {
    fail $message
  }
  set parasitics "extracted to [file tail $::env(POWER_SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts [format "database     %s, clocks %s, parasitics %s, %s corner" $database \
  [expr {$clock_tree_built ? "propagated" : "ideal"}] $parasitics $power_corner]

# ---------------------------------------------------------------------------
# Power of each run
# ---------------------------------------------------------------------------
# Report text is taken from the timer's output stream.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail $message
  }
  return $text
}

# report_power gives internal, switching, leakage and total power by group.
# Standard cells are every group but the macros and pads.
proc run_power {run file} {
  set annotation [capture {
    read_saif -scope $::scope $file
    report_activity_annotation
  }]
  if {![regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "no activity annotation from $file"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "activity     %-8s %d of %d pins from %s (%.1f%%)" \
    $run $annotated [expr {$annotated + $unannotated}] [file tail $file] $share]
  if {$share < $::annotated_min} {
    fail [format "the %s activity covers %.1f%% of the pins, under %.0f%%" $run $share $::annotated_min]
  }

  set report [capture {
    report_power -digits 5
  }]
  set groups [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts] ||
        ![string is double -strict $watts]} {
      fail "report_power gave no $group line for the $run run"
    }
    dict set groups $group [expr {1000.0 * $watts}]
  }
  dict set groups Cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  return $groups
}

set idle     [run_power idle $::env(IDLE_SAIF)]
set workload [run_power workload $::env(WORKLOAD_SAIF)]

puts [format "%-12s %10s %13s %8s %10s %8s" "power (mW)" sequential combinational clock "std cells" macros]
foreach {run groups} [list idle $idle workload $workload] {
  puts [format "%-12s %10.3f %13.3f %8.3f %10.3f %8.3f" $run [dict get $groups Sequential] \
    [dict get $groups Combinational] [dict get $groups Clock] [dict get $groups Cells] [dict get $groups Macro]]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set full_load [dict get $workload Cells]
if {$full_load <= 0} {
  fail "the workload run gives no standard-cell power"
}
set idle_share [expr {100.0 * [dict get $idle Cells] / $full_load}]
set summary [format "idle %.3f mW is %.1f%% of full load %.3f mW in standard cells" \
  [dict get $idle Cells] $idle_share $full_load]
if {$idle_share > $idle_share_limit} {
  fail [format "%s, over %.0f%%" $summary $idle_share_limit]
}
puts [format "PASS idle_power: %s (at most %.0f%%)" $summary $idle_share_limit]
