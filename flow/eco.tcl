# ===========================================================================
# eco.tcl : timing ECO on the routed database
# ===========================================================================
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
# The routed database holds no RVT cells yet (rvt.tcl).
set rvt_after_database 1
source [file join [file dirname [info script]] rvt.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]

# ECO_INPUT and ECO_OUTPUT name the databases (5_2_route and 5_3_eco unless
# set): revision A's chain runs the stage twice, routing in the first
# (ECO_ROUTE=1, output 5_3_1_eco_route) and in place in the second on that
# output's extraction (flow.mk). Reports carry the output's name.
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]

set stage_start [clock seconds]
open_corner_stage $eco_input.odb
read_rvt_views

set block   [ord::get_db_block]
set timing  $report_dir/${eco_output}_timing.rpt
set summary $report_dir/${eco_output}_summary.rpt
file delete $timing $summary

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# The routed database was extracted in a session of its own
# (route_extract.tcl), because extraction drops the router's patches from
# the wiring that the ECO keeps. The SPEF goes in ahead of the SDC, whose
# port budgets count from the clock arrival in hand.
read_routed_spef $build_dir/$eco_input.spef [dict keys $timing_corners]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_routed_spef $build_dir/$eco_input.spef [dict keys $timing_corners]
set_flow_parasitics
report_corner_timing "routed, extracted, before the ECO" $timing

# Neither Liberty nor the SDC limits fanout, and the fanout count crashes
# the timer without a limit, so slew and capacitance are counted.
proc design_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc eco_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [format "setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps, restart %.1f ps, design violations %d" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::worst_slack_scene $slow min]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}] [restart_slack] [design_violations]]
}

proc eco_needed {} {
  foreach name [dict keys $::timing_corners] {
    set scene [sta::find_scene $name]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 1
    }
  }
  return [expr {[restart_slack] < $::restart_needed || [design_violations] > 0}]
}

set before [eco_figures]
puts "Before the ECO: $before"
if {![eco_needed]} {
  set channel [open $summary w]
  puts $channel "before: $before"
  puts $channel "timing met on the routed database, no ECO"
  close $channel
  write_db $build_dir/$eco_output.odb
  puts "Stage time [expr {[clock seconds] - $stage_start}] s"
  exit
}

# ---------------------------------------------------------------------------
# Repair in place
# ---------------------------------------------------------------------------
# The timing here is extracted, so the margins need not cover a step to
# extraction. With the stage margins, run a1's routed database took 6,674
# hold buffers, most of them on endpoints already met.
set setup_margin   5
set hold_margin    3
set restart_margin [expr {$restart_needed + 5}]

# RVT, LVT and SLVT twins share footprint and pins, so a swap between them
# keeps every wire valid and needs no routing. Setup gets SLVT where it
# misses, and a hold miss gets the next slower flavour on its path (SLVT to
# LVT, LVT to RVT) where setup can spare it.
proc twin {master flavour} {
  set name [regsub {_(R|L|SL)$} [$master getName] _$flavour]
  return [[ord::get_db] findMaster $name]
}

# Setup in place: each cell on a path under the setup margin (the restart
# margin on the restart-controlled endpoints) takes its SLVT twin with
# swapMaster, which keeps every wire. repair_timing is not used here: it
# removes the wiring of every net of a cell that it resizes, Vt swaps
# included, even with -match_cell_footprint (run a3: 8 nets; run rb2: the
# 29 nets of its 6 swapped cells were left without wiring, and the final
# stage timed them on no wire at all). Flip-flops, clock gates and the
# clock tree keep their flavour, since the tree is frozen.
proc repair_setup_in_place {} {
  set pins  [restart_clock_pins]
  set_clock_uncertainty -setup [expr {[clock_setup_uncertainty] + $::restart_margin - $::setup_margin}] $pins
  set swaps 0
  for {set round 1} {$round <= 10} {incr round} {
    set round_swaps 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $::setup_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|ICG)} $name] ||
            [string match clkbuf* [$inst getName]] || [sta::is_clock $pin] || ![string match *_L $name]} {
          continue
        }
        set faster [twin $master SL]
        if {$faster eq "NULL"} {
          continue
        }
        $inst swapMaster $faster
        puts "Setup in place: [$inst getName] from $name to [$faster getName]"
        incr round_swaps
      }
    }
    sta::worst_slack_cmd max
    incr swaps $round_swaps
    if {!$round_swaps} {
      break
    }
  }
  unset_clock_uncertainty -setup $pins
  sta::worst_slack_cmd max
  return $swaps
}

# Slew in place: the driver of a pin over the limit takes its SLVT twin,
# which keeps footprint and wiring (run a3: 321.8 ps at SS at a queue
# clock-gate enable that an AND3x1 drives over 24 fF of wire).
proc repair_slew_in_place {} {
  set swaps 0
  set drivers [dict create]
  foreach name [slew_violators 320.0] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [$inst getMaster]
    if {![string match *_L [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set faster [twin $master SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    puts "Slew in place: $name from [$master getName] to [$faster getName]"
    incr swaps
  }
  return $swaps
}

proc repair_hold_in_place {reserve} {
  set swaps 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      set name [$master getName]
      # Flops and the clock tree keep their flavour: a swap there moves
      # clock arrivals and the tree is frozen.
      if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|ICG)} $name] ||
          [string match clkbuf* [$inst getName]] || [sta::is_clock $pin]} {
        continue
      }
      if {[string match *_SL $name]} {
        set slower [twin $master L]
      } elseif {[string match *_L $name]} {
        set slower [twin $master R]
      } else {
        continue
      }
      if {$slower eq "NULL" || [get_property $pin slack_max] < $reserve} {
        continue
      }
      $inst swapMaster $slower
      puts "Hold in place: [$inst getName] from $name to [$slower getName]"
      incr swaps
    }
  }
  sta::worst_slack_cmd min
  return $swaps
}

set masters_in_place [dict create]
foreach inst [$block getInsts] {
  dict set masters_in_place [$inst getName] [[$inst getMaster] getName]
}
# A swap marks its nets for the incremental global router, which must be
# running then. The router is not ended: its end reroutes the marked nets
# and removes their wiring (run a2: the 4 nets of the one swapped cell
# were left open, and sign-off's parasitics and LVS checks failed).
global_route -start_incremental
# Every swap below uses swapMaster, which keeps the wiring. Setup swaps run
# only where setup or the restart margin misses.
set slow_scene [sta::find_scene slow]
set setup_swaps 0
if {[sta::worst_slack_scene $slow_scene max] < 0 || [restart_slack] < $restart_needed} {
  set setup_swaps [repair_setup_in_place]
}
set hold_swaps [repair_hold_in_place $hold_setup_reserve]
set slew_swaps [repair_slew_in_place]
set swapped 0
foreach inst [$block getInsts] {
  if {[dict get $masters_in_place [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set in_place [eco_figures]
puts "After $swapped flavour swaps ($setup_swaps for setup, $hold_swaps for hold, $slew_swaps for slew): $in_place"
report_corner_timing "routed, extracted, after the swaps in place" $timing

# Repair with new cells routes its nets incrementally, every unchanged net
# keeping its wiring (eco_route.tcl; with ECO_ROUTE_ALL=1 every net is
# routed again). It runs only with ECO_ROUTE=1. Beside kept wiring it
# stopped on run a3's routed database with DRT-1231 (no access point) on two
# scan-enable pins in every attempt of run a5, and run a7's first iteration
# took 30.5 min and left 7,034 markers (runs/a4_routed_eco.rst), so runs
# a9 and r1 routed every net again (ECO_ROUTE_ALL=1). Both faults were
# traced and mended in eco_route.tcl (run rb3); revision A's chain routes
# incrementally after run r2 (its first pass on run r2's database: 0
# markers in 27 min, SIGNOFF PASS), falling back to every net where that
# does not end clean, and then runs once more in place on its extraction
# (flow.mk, ECO_ROUTE_STAGE).
set route_repair [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
if {![eco_needed] || !$route_repair} {
  set channel [open $summary w]
  puts $channel "before: $before"
  puts $channel "flavour swaps in place: $swapped ($setup_swaps for setup, $hold_swaps for hold, $slew_swaps for slew), no net rerouted"
  puts $channel "after the swaps: $in_place"
  if {[eco_needed]} {
    puts $channel "still open: repair with new cells and routing is not run (ECO_ROUTE unset)"
  }
  close $channel
  set unwired [unwired_nets]
  if {[llength $unwired]} {
    error "the swaps in place left [llength $unwired] signal nets without wiring: [lrange $unwired 0 9]"
  }
  write_db $build_dir/$eco_output.odb
  puts "Stage time [expr {[clock seconds] - $stage_start}] s"
  exit
}

# ---------------------------------------------------------------------------
# Repair with new cells
# ---------------------------------------------------------------------------
# Fill comes out so that new and resized cells find room. The resizer
# removes the wiring of each net that it changes.
remove_fillers

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The repair estimates the nets it changes from placement: its estimate from
# the incremental router's routes stopped on a net of run a3 (RSZ-0074,
# "found route to 1 pins, expected 2"), the second session or not. The
# extracted parasitics are read again over the estimate, so that every
# unchanged net keeps them.
estimate_parasitics -placement
read_routed_spef $build_dir/$eco_input.spef [dict keys $timing_corners]
global_route -start_incremental
split_slew_loads $design_margin
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_setup
repair_hold
global_connect

# Only new and resized cells move in legalization.
set locked  {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
check_placement -verbose
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# A net loses its wiring where its pins changed or where it reaches a new
# or resized cell, the only cells that legalization moved.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$stale} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set stale 1
        break
      }
    }
  }
  if {!$stale} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Pins that moved to another net, for the routing's halo.
eco_note_moved_pins $pins_before
global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt
puts "ECO changed or added [dict size $changed] cells, $rerouted nets to route"

# ---------------------------------------------------------------------------
# Fill and routing
# ---------------------------------------------------------------------------
set routed [eco_route $report_dir/${eco_output}_drc.rpt $report_dir/${eco_output}_antennas.rpt [dict keys $changed]]
set route_time [dict get $routed seconds]
set violations [dict get $routed violations]
puts "Routing violations after the ECO: $violations"

set channel [open $summary w]
puts $channel "before: $before"
puts $channel "cells added or resized: [dict size $changed]"
puts $channel "nets changed: $rerouted; [dict get $routed near] nets beside changed cells routed again"
puts $channel "routing: [dict get $routed kept] nets kept their wiring, [dict get $routed routed] routed; router [dict get $routed router] markers[expr {[dict get $routed fallback] ? "; every net routed again after the routing beside kept wiring" : ""}]"
puts $channel "detailed routing: $route_time s, $violations violations"
puts $channel "after: see 6_final_timing.rpt (extracted in the final stage)"
close $channel

if {$violations} {
  write_db $build_dir/${eco_output}_violations.odb
  error "$violations routing violations remain after the ECO"
}
write_db $build_dir/$eco_output.odb
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
