# ===========================================================================
# clock_report.tcl : clk_core skew and clock slew at one corner
# ===========================================================================
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
source [file join [file dirname [info script]] .. flow rvt.tcl]

set skew_limit      80.0

proc fail {message} {
  puts "FAIL clock_report $::check_corner: $message"
  exit 1
}

set check_corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
if {$check_corner ni {SS TT FF}} {
  set check_corner "?"
  fail "CLOCK_CORNER must be SS, TT or FF"
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
  fail "database $database is missing"
}

# ---------------------------------------------------------------------------
# Views of the corner
# ---------------------------------------------------------------------------
# The flow's Liberty list is for SS. The macro has one typical view.
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [string map [list _${corner}_ _${check_corner}_] $liberty_files] [list $macro_liberty]] {
  if {![file exists $lib]} {
    fail "Liberty file $lib is missing"
  }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

set clock_tree_built 1
if {[catch {read_sdc $sdc_func} message]} {
  fail "$sdc_func: $message"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A routed database is extracted. Before routing, wires are estimated from
# placement with the flow's layer values, and clock wires on M5 as the tree
# is built.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The final stage's SPEF beside the database is read unless it is older
# than the database, which is then extracted as sign-off does it into a
# scratch SPEF. extract_parasitics alone leaves the timer without wire
# parasitics (run a1 at SS: 100.2 ps of skew, 69.5 ps with the SPEF).
set spef [file rootname $database].spef
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  if {[catch {read_routed_spef $spef} message]} {
    fail $message
  }
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
  set failed [catch {extract_routed $scratch} message]
  file delete $scratch
  if {$failed} {
    fail $message
  }
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# From the port, buffers, inverters and clock gates are followed through to
# their outputs. Every other load is a sink.
proc tree_pins {port} {
  set tree  {}
  set sinks {}
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  set nets  [get_nets [[$bterm getNet] getName]]
  set seen  [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set gate [expr {[get_property $inst is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK"}]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || $gate} {
        lappend tree $pin
        foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
          lappend tree $output
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend nets $next
          }
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $tree $sinks]
}

lassign [tree_pins clk_core] core_tree core_sinks
lassign [tree_pins clk_tod] tod_tree tod_sinks
if {![llength $core_sinks]} {
  fail "clk_core reaches no sink in $database"
}

# ---------------------------------------------------------------------------
# Skew within clk_core
# ---------------------------------------------------------------------------
# A sink's arrival is midway between its early and late rising arrivals,
# so that the derates cancel.
set earliest ""
set latest   ""
set macro_pins 0
foreach pin $core_sinks {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {($early + $late) / 2.0}]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    incr macro_pins
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts "corner       $check_corner, parasitics $parasitics, database $database"
puts [format "clk_core     %d sinks (%d macro clock pins), %d tree pins" \
  [llength $core_sinks] $macro_pins [llength $core_tree]]
puts [format "  earliest   %7.1f ps  %s" {*}$earliest]
puts [format "  latest     %7.1f ps  %s" {*}$latest]
puts [format "  skew       %7.1f ps  (at most %.0f)" $skew $skew_limit]

# ---------------------------------------------------------------------------
# Slew on the clock trees
# ---------------------------------------------------------------------------
# With a clock-path slew limit in the SDC, every tree pin is held to it at
# every corner. Without one, the worst clock-pin slew is only reported,
# because sign-off itself judges clock-pin slew at the typical corner.
set channel [open $sdc_func]
set sdc_text [read $channel]
close $channel
set slew_limit ""
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> slew_limit]} {
      fail "clock-path slew limit not understood: $line"
    }
  }
}

if {$slew_limit ne ""} {
  set held_pins [concat $core_tree $core_sinks $tod_tree $tod_sinks]
  set held_to   "the SDC's $slew_limit ps on every tree pin"
} else {
  set held_pins [concat $core_sinks $tod_sinks]
  set held_to   "no SDC limit, reported only"
}

set worst_slew ""
set over 0
foreach pin $held_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
}
puts [format "slew         %7.1f ps  %s, worst of %d pins (%s)" {*}$worst_slew [llength $held_pins] $held_to]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set summary [format "clk_core skew %.1f ps over %d sinks, worst clock slew %.1f ps" \
  $skew [llength $core_sinks] [lindex $worst_slew 0]]
set problems {}
if {$skew > $skew_limit} {
  lappend problems [format "skew over %.0f ps" $skew_limit]
}
if {$over} {
  lappend problems "$over pins over $slew_limit ps slew"
}
if {[llength $problems]} {
  fail "$summary, [join $problems {, }]"
}
puts "PASS clock_report $check_corner: $summary"
