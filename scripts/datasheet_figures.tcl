# ===========================================================================
# datasheet_figures.tcl : port-group slack and clock arrivals, one corner
# ===========================================================================
# A report for the integration datasheet (sections 2.3, 3.1 and 3.2), not a
# check: on the final database with its SPEF, in the functional mode at the
# corner FIGURE_CORNER, it prints the worst setup and hold slack of each
# port group and, for each clock, its sinks, clock gates and the earliest,
# mean and latest sink arrival. Times are in the session's unit, ps with
# the kit's Liberty. A missing file, view or figure stops it
# with an ERROR line and exit 1.
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
source [file join [file dirname [info script]] .. flow rvt.tcl]

proc stop {message} {
  puts "ERROR datasheet_figures: $message"
  exit 1
}

set figure_corner [expr {[info exists ::env(FIGURE_CORNER)] ? $::env(FIGURE_CORNER) : ""}]
if {$figure_corner ni {SS TT FF}} {
  stop "FIGURE_CORNER must be SS, TT or FF"
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef [file rootname $database].spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [string map [list _${corner}_ _${figure_corner}_] $liberty_files] [list $macro_liberty]] {
  if {![file exists $lib]} {
    stop "Liberty file $lib is missing"
  }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
# The SPEF goes in ahead of the SDC, whose port budgets count from the
# clock arrival in hand (read after it, they count from arrivals without
# wiring: -27.8 ps at rpt_tdata on run r5's revision A, where sign-off
# reads +5.1 ps), and again after it for the SDC's loads, as the flow's
# final stage does.
if {[catch {read_routed_spef $spef} message]} {
  stop $message
}
set clock_tree_built 1
if {[catch {read_sdc $sdc_func} message]} {
  stop "$sdc_func: $message"
}
if {[catch {read_routed_spef $spef} message]} {
  stop $message
}
puts "corner $figure_corner, mode func, database $database, parasitics [file tail $spef]"

# ---------------------------------------------------------------------------
# Port groups: worst setup and hold slack of the paths from or to them
# ---------------------------------------------------------------------------
set groups {
  desc_tdata    {desc_tdata[*]}
  desc_tvalid   {desc_tvalid}
  desc_tready   {desc_tready}
  verdict_data  {verdict_data[*]}
  verdict_valid {verdict_valid}
  rpt_tdata     {rpt_tdata[*]}
  rpt_tvalid    {rpt_tvalid}
  rpt_tready    {rpt_tready}
  tod_time      {tod_time[*]}
  scan_in[7:0]  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  scan_out[7:0] {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  scan_in[8]    {scan_in[8]}
  scan_out[8]   {scan_out[8]}
  rst_core_n    {rst_core_n}
  rst_tod_n     {rst_tod_n}
}

proc worst_slack {ports direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    return "none"
  }
  return [format "%+.1f ps" $slack]
}

foreach {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    stop "no port matches $patterns"
  }
  set directions {}
  foreach port $ports {
    lappend directions [get_property $port direction]
  }
  set directions [lsort -unique $directions]
  if {[llength $directions] != 1} {
    stop "group $group mixes directions: $directions"
  }
  puts [format "port  %-14s %-6s %3d ports  setup %12s  hold %12s" $group $directions \
    [llength $ports] [worst_slack $ports $directions max] [worst_slack $ports $directions min]]
}

# ---------------------------------------------------------------------------
# Clocks: sinks, clock gates and arrivals (midway between early and late)
# ---------------------------------------------------------------------------
# From the port, buffers, inverters and clock gates are followed through to
# their outputs; every other load, macro clock pins included, is a sink.
foreach clock {clk_core clk_tod} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on port $clock"
  }
  set nets [get_nets [[$bterm getNet] getName]]
  set seen [dict create]
  set sinks {}
  set gates 0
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
        incr gates $gate
        foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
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
  if {![llength $sinks]} {
    stop "$clock reaches no sink"
  }
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean]} {
    stop "no mean arrival of $clock"
  }
  puts [format "clock %-8s %6d sinks %4d clock gates  earliest %6.1f  mean %6.1f  latest %6.1f  skew %5.1f ps" \
    $clock [llength $sinks] $gates $earliest $mean $latest [expr {$latest - $earliest}]]
}
puts "DONE datasheet_figures $figure_corner"
