# ===========================================================================
# eco_route.tcl : detailed routing of the changed nets after an ECO
# ===========================================================================
# Sourced by eco.tcl (timing ECO) and eco_revb.tcl (revision B), once the
# incremental global router has ended and so renewed the route guides of
# every changed net, whose wiring is gone.
#
# The installed detailed router routes incrementally when the database
# holds wiring: in its first three iterations it takes every wired net as
# it stands and routes only the nets without wiring, then repairs its
# markers as usual, where it may rip up any net beside one. So every
# unchanged net keeps its wiring as a regular net, which the router judges
# in every rule over the whole die, as in the main routing stage: its count
# of markers covers the design. (Run a3's first routed repair and run a4's
# held every other net as a special net instead; the router did not judge
# corner spacing and end-of-line rules against those, and sign-off's routing
# check found 74 and 366 markers between rerouted and held wires.)
#
# Nets whose shapes on M1 to M3 lie over or beside a changed cell, or beside
# a pin that the ECO moved to another net, lose their wiring too, since
# their wires may block the pins' access.
#
# Two traps of the router beside kept wiring, both read on run r1's
# signed-off revision A database with every wire kept (probe, runs/rb3):
# - The clock nets' non-default rule (double spacing) is applied to every
#   shape of their kept wiring, pin-access vias included, which the routing
#   that made them gave the default rule: 3,673 of the 3,753 markers of the
#   first iteration named a clock net (2,934 of them M1 spacing, between a
#   clock via and the flop or rail beside it), and 410 of the 428 nets with
#   the rule were named. These were the M1 markers that stayed through
#   three iterations in runs a7 and rb1. Kept nets therefore lose the rule
#   while the router runs and get it back after it; wires routed beside
#   them keep the default spacing to them.
# - Pin access, computed again with the wiring in place, found no access
#   point for two scan-enable pins of nets that were not touched (DRT-1231)
#   and the router stopped. As the kit's notes on ECOs advise, the nets of
#   the pins that the router names lose their wiring too, and it runs again.

set eco_route_dir [file dirname [file normalize [info script]]]
set eco_halo_um 0.5
# Clock nets keep their wiring beside changes (not with ECO_ROUTE_ALL): run
# a4's rerouting of clock nets beside the changes moved the skew at SS from
# 70.2 to 79.1 ps.
# Nets of more pins keep their wiring even beside a change: run a5's
# attempts with them freed stopped with DRT-1231 (no access point) on
# scan-enable pins of nets that only lay beside a change (85 loads each).
set eco_near_max_pins 8
# Pins ({cell/pin}) that the ECO moved to another net; set by the caller.
set eco_moved_pins {}

# The placer fills a gap with fill of its neighbours' threshold voltage, so
# the RVT fill goes in too once the RVT library is loaded: run r3's ECO,
# with an RVT hold twin beside a gap, stopped on DPL-0050 (no RVT fill).
proc eco_fill {} {
  set fill_cells {}
  foreach flavour [concat $::flavours R] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      set name ${cell}_ASAP7_75t_${flavour}
      if {$flavour eq "R" && [[ord::get_db] findMaster $name] eq "NULL"} {
        continue
      }
      lappend fill_cells $name
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# Every shape of a wire: {via-or-layer-object is_via x y xMin yMin xMax yMax}
proc eco_wire_shapes {wire} {
  set shapes {}
  set itr  [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list $via 1 $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [$shape getTechLayer] 0 0 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $item
  return $shapes
}

# Buckets of 2 um that the halo boxes of the changed cells touch.
proc eco_halo_buckets {changed {halo_um 0}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set halo   [expr {round(($halo_um > 0 ? $halo_um : $::eco_halo_um) * $dbu)}]
  set step   [expr {2 * $dbu}]
  set boxes  {}
  set bucket [dict create]
  # The changed cells, and the pins that moved to another net: run a5's
  # first routing stopped with DRT-1231 (no access point) on scan-enable
  # pins that the slew split had moved to a new net, where the wiring of
  # other nets over them had been kept. (A halo around every pin of every
  # net without wiring freed 15,844 nets, and that routing took over half
  # an hour an iteration; it was stopped.)
  set areas {}
  foreach name $changed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend areas [$inst getBBox]
    }
  }
  foreach pin $::eco_moved_pins {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set pin_name  [string range $pin [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "moved pin $pin: no cell $inst_name"
    }
    lappend areas [[$inst findITerm $pin_name] getBBox]
  }
  foreach box $areas {
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set index [llength $boxes]
    lappend boxes [list $x0 $y0 $x1 $y1]
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
        dict lappend bucket $bx,$by $index
      }
    }
  }
  return [list $step $boxes $bucket]
}

proc eco_near_changed {shapes halo} {
  lassign $halo step boxes bucket
  foreach shape $shapes {
    lassign $shape object is_via x y x0 y0 x1 y1
    set layer [expr {$is_via ? [$object getBottomLayer] : $object}]
    if {[$layer getRoutingLevel] > 3 || [$layer getRoutingLevel] == 0} {
      continue
    }
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
        if {![dict exists $bucket $bx,$by]} {
          continue
        }
        foreach index [dict get $bucket $bx,$by] {
          lassign [lindex $boxes $index] bx0 by0 bx1 by1
          if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Markers of a router report: {count {net names}}.
proc eco_read_markers {violation_file} {
  set violations 0
  set lines      0
  set nets       [dict create]
  set marker     0
  if {[file exists $violation_file]} {
    set channel [open $violation_file]
    while {[gets $channel line] >= 0} {
      set line [string trim $line]
      if {$line ne ""} {
        incr lines
      }
      if {[string match "violation type:*" $line]} {
        incr marker
      }
      if {[string match "srcs:*" $line]} {
        incr violations
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          dict set nets $name 1
        }
      }
    }
    close $channel
  }
  if {$lines && !$marker} {
    error "$violation_file holds no record that can be read"
  }
  if {$violations != $marker} {
    error "$violation_file: $marker markers but $violations source lines"
  }
  return [list $violations [dict keys $nets]]
}

# A net named in a router report, as the database names it.
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Sets ::eco_moved_pins from a dict of each net's pins ({cell/pin}, as
# listed before the ECO): the pins that are on another net now.
proc eco_note_moved_pins {pins_before} {
  set ::eco_moved_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set old [expr {[dict exists $pins_before [$net getName]] ? [dict get $pins_before [$net getName]] : {}}]
    foreach iterm [$net getITerms] {
      set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      if {$pin ni $old} {
        lappend ::eco_moved_pins $pin
      }
    }
  }
  puts "ECO: [llength $::eco_moved_pins] pins on another net than before"
}

# Frees the wiring of the nets whose M1 to M3 shapes lie within the halo of
# a changed cell or of a moved pin. Returns their names.
proc eco_free_near {changed {halo_um 0}} {
  set block [ord::get_db_block]
  set halo  [eco_halo_buckets $changed $halo_um]
  set freed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK" &&
        [llength [$net getITerms]] <= $::eco_near_max_pins &&
        [eco_near_changed [eco_wire_shapes [$net getWire]] $halo]} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  return $freed
}

# Takes the non-default rule off every net that keeps its wiring, and
# returns {net rule} pairs for eco_restore_rules.
proc eco_drop_kept_rules {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      lappend held [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
  return $held
}

proc eco_restore_rules {held} {
  foreach pair $held {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
}

# A cell named in a router message, as the database names it.
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# Frees the wiring of the nets of the named pins ({cell/pin}, as the router
# names them). Returns the names of the nets freed.
proc eco_free_pin_nets {pins} {
  set freed {}
  foreach pin $pins {
    set cut  [string last / $pin]
    set inst [eco_find_inst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "router message names pin $pin of no cell"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "router message names pin $pin, which is not connected"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  return $freed
}

# Frees the wiring of every net, clock nets included; returns their count.
proc eco_free_all {} {
  set all    0
  set clocks 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      if {[$net getSigType] eq "CLOCK"} {
        incr clocks
      }
      odb::dbWire_destroy [$net getWire]
      incr all
    }
  }
  puts "ECO routing: the wiring of $all more nets ($clocks clock nets) is freed"
  return $all
}

# The nets without wiring that have pins to join; fails on any without a
# route guide.
proc eco_nets_to_route {} {
  set to_route {}
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1} {
      lappend to_route [$net getName]
      if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
      }
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no route guide: [lrange $unguided 0 9]"
  }
  return $to_route
}

# Under flow/eco_sessions.sh (ECO_RESTART_FILE set), a routing that must
# start again asks for a new session instead: it writes its request
# ("all", or "free" and the nets to free) and stops the stage. The router
# called again in the same session kept 374 markers in run r3, even with
# every net routed again. Without ECO_RESTART_FILE it returns, and the
# caller goes on in the same session.
proc eco_ask_session {request reason} {
  if {![info exists ::env(ECO_RESTART_FILE)] || $::env(ECO_RESTART_FILE) eq ""} {
    return
  }
  set channel [open $::env(ECO_RESTART_FILE) w]
  puts $channel $request
  close $channel
  error "ECO routing: $reason; the stage starts again in a new session ($request)"
}

# Routes the nets without wiring. changed: the cells that the ECO added,
# moved or resized. Returns a dict of figures. The stage stops with an
# error where markers remain (the caller writes its database aside).
proc eco_route {violation_file antenna_file changed} {
  set block [ord::get_db_block]
  eco_fill

  set near [llength [eco_free_near $changed]]
  puts "ECO routing: $near nets beside changed cells lose their wiring"
  # Nets listed in ECO_FREE_NETS: those whose pins the router found
  # without access point (DRT-1231) in an earlier attempt, though their
  # wiring was kept. The kit's notes on ECOs after detailed routing give
  # this remedy: free those nets too and route again.
  if {[info exists ::env(ECO_FREE_NETS)] && [string trim $::env(ECO_FREE_NETS)] ne ""} {
    foreach name [regexp -all -inline {\S+} $::env(ECO_FREE_NETS)] {
      set net [eco_find_net $name]
      if {$net eq "NULL"} {
        error "ECO_FREE_NETS: no net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr near
      }
    }
    puts "ECO routing: nets freed by name: $::env(ECO_FREE_NETS)"
  }
  # ECO_ROUTE_ALL=1: every net, clock nets included, loses its wiring and
  # is routed again from its guides, as in the main routing stage (revision
  # A's timing ECO with new cells, flow.mk). The clock nets keep their route
  # guides and non-default rule, so the tree is routed as in the main stage;
  # the skew is read again after the final stage. Revision B (run rb3 on)
  # routes only the changed nets and those beside them.
  set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
  if {$route_all} {
    incr near [eco_free_all]
  }

  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  set start    [clock seconds]
  set to_route [eco_nets_to_route]
  set wired    0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  puts "ECO routing: $wired nets keep their wiring, [llength $to_route] to route"

  # The start database keeps the pin access points of its last routing,
  # which the kept wiring uses. With the nets held as special nets the
  # router crashed while writing its new ones back (dbITerm::setAccessPoint,
  # run a3's timing ECO), so they were removed; with the wiring kept as it
  # is, removing them left pins without access point (DRT-1231, run a5's
  # first two attempts), so they stay.

  # A stop on pins without access point (DRT-1231) frees the wiring of
  # those pins' nets, and the router runs again, at most three times. If
  # the routing beside kept wiring still stops, or ends with markers, every
  # net loses its wiring and is routed again from its guides, once: run r2's
  # revision A ECO stayed at 102 markers in the new routing for 60
  # iterations, where routing every net converged in runs a9, rb2 and r1.
  set fallback 0
  for {set attempt 1} {1} {incr attempt} {
    file delete $violation_file
    set held [eco_drop_kept_rules]
    puts "ECO routing: [llength $held] kept nets route without their non-default rule"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $violation_file -verbose 1} message]
    set router_log [utl::teeStringEnd]
    eco_restore_rules $held
    if {!$failed} {
      lassign [eco_read_markers $violation_file] router_markers names
      if {!$router_markers || $route_all} {
        break
      }
      set reason "the routing beside kept wiring ended with $router_markers markers"
    } else {
      set pins [lsort -unique [lmap {match pin} \
        [regexp -all -inline {Pin (\S+) does not have access point} $router_log] { set pin }]]
      if {![regexp {DRT-1231} $message] || ![llength $pins]} {
        error "detailed routing after the ECO: $message"
      }
      if {$attempt <= 3} {
        set freed [eco_free_pin_nets $pins]
        if {[llength $freed]} {
          eco_ask_session "free [join $freed]" \
            "attempt $attempt stopped on [llength $pins] pins without access point ([join $pins])"
          incr near [llength $freed]
          set to_route [concat $to_route $freed]
          puts "ECO routing: attempt $attempt stopped on [llength $pins] pins without access point ([join $pins]); their nets lose their wiring: [join $freed]"
          continue
        }
      }
      if {$route_all} {
        error "detailed routing after the ECO: pins without access point on nets without wiring: $pins"
      }
      set reason "attempt $attempt stopped on [llength $pins] pins without access point ([join $pins])"
    }
    eco_ask_session all $reason
    puts "ECO routing: $reason; every net is routed again from its guides"
    incr near [eco_free_all]
    set to_route [eco_nets_to_route]
    set route_all 1
    set fallback 1
  }
  set seconds [expr {[clock seconds] - $start}]
  puts "ECO routing: router $router_markers markers in $seconds s"

  # The router's count covers the whole design (see the head of this file);
  # sign-off's routing and drc checks judge the result. (A tiled check of
  # the routed nets in a session of its own, used until run rb2, was left
  # out: a bare drt::check_drc reports false markers at its tiles' edges,
  # 183 over run a8's signed-off database, and, with the non-default rules
  # back, would read the clock vias' markers above.)
  check_antennas -report_file $antenna_file
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  set routed_names [dict create]
  foreach name $to_route {
    dict set routed_names $name 1
  }
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed_names [$net getName]] && [$net getWire] ne "NULL"} {
      incr kept
    }
  }
  return [dict create near $near routed [llength $to_route] kept $kept seconds $seconds \
            router $router_markers violations $router_markers named [lsort -unique $names] \
            fallback $fallback]
}
