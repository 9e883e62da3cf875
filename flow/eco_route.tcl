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
# in every rule. (Run a3's first routed repair and run a4's held every other
# net as a special net instead; the router did not judge corner spacing and
# end-of-line rules against those, and sign-off's routing check found 74
# and 366 markers between rerouted and held wires.)
#
# Nets whose shapes on M1 to M3 lie over or beside a changed cell, or beside
# a pin that the ECO moved to another net, lose their wiring too, since
# their wires may block the pins' access. After routing, a
# session of its own (eco_check.tcl) checks the tiles of the routed nets
# with the router's own check: in the routing session that check reads the
# router's copy of the design, which in run a4 still held the special nets,
# and found none of the markers that a fresh session found.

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

proc eco_fill {} {
  set fill_cells {}
  foreach flavour $::flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_${flavour}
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

# Markers of a router report: {count {net names}}. With a list of routed
# nets, only markers that name one of them count: the router's check also
# reports markers on untouched wiring that sign-off passes (47 in one 20 um
# tile of run a3's final database, whose routing and DRC checks passed),
# most of them naming a single net.
proc eco_read_markers {violation_file {routed {}}} {
  set violations 0
  set lines      0
  set nets       [dict create]
  set marker     0
  set keep       [dict create]
  # Reports escape brackets in names; the comparison drops the escapes.
  foreach name $routed {
    dict set keep [string map {\\ {}} $name] 1
  }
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
        set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] { set name }]
        set counted [expr {![llength $routed]}]
        foreach name $names {
          if {[dict exists $keep [string map {\\ {}} $name]]} {
            set counted 1
          }
        }
        if {$counted} {
          incr violations
          foreach name $names {
            dict set nets $name 1
          }
        }
      }
    }
    close $channel
  }
  if {$lines && !$marker} {
    error "$violation_file holds no record that can be read"
  }
  return [list $violations [dict keys $nets]]
}

# Tiles of 60 um, as DBU boxes, that the wiring of the named nets touches.
# The router's check over one box of run a3's rerouted nets, on the
# routing grid of 0.57 um cells, grew past 47 GB. On a grid of 2.428 um
# cells (the one that sign-off's routing check sets) a 60 um box of run
# a3's final database took 25 to 33 s and 7.9 GB.
set eco_check_tile_um  60
set eco_check_gcell    2428

proc eco_wired_tiles {names} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {$::eco_check_tile_um * $dbu}]
  set grow  $dbu
  set die   [$block getDieArea]
  set tiles [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [eco_wire_shapes [$net getWire]] {
      lassign $shape object is_via x y x0 y0 x1 y1
      for {set tx [expr {max(0, $x0 - $grow) / $step}]} {$tx <= ($x1 + $grow) / $step} {incr tx} {
        for {set ty [expr {max(0, $y0 - $grow) / $step}]} {$ty <= ($y1 + $grow) / $step} {incr ty} {
          dict set tiles $tx,$ty 1
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] tx ty
    lappend boxes [list [expr {$tx * $step}] [expr {$ty * $step}] \
      [expr {min([$die xMax], ($tx + 1) * $step)}] [expr {min([$die yMax], ($ty + 1) * $step)}]]
  }
  return $boxes
}

# Uniform grid lines as {origin count step}; the stage fails on any other.
proc eco_grid_pattern {lines} {
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  for {set i 1} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] - [lindex $lines [expr {$i - 1}]] != $step} {
      error "the routing grid is not uniform at line $i"
    }
  }
  return [list [lindex $lines 0] [llength $lines] $step]
}

proc eco_set_grid {grid xpattern ypattern} {
  $grid resetGrid
  $grid addGridPatternX {*}$xpattern
  $grid addGridPatternY {*}$ypattern
}

# The router's check over the tiles of the named nets, on the coarse grid;
# the routing grid is put back afterwards, and the stage fails unless it is
# line for line what it was. Returns {markers {net names} tiles}.
proc eco_check {check_file names} {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set xs    [$grid getGridX]
  set ys    [$grid getGridY]
  set xpattern [eco_grid_pattern $xs]
  set ypattern [eco_grid_pattern $ys]
  set die   [$block getDieArea]
  set step  $::eco_check_gcell
  set markers 0
  set found   {}
  set tiles   [eco_wired_tiles $names]
  eco_set_grid $grid [list [$die xMin] [expr {[$die dx] / $step}] $step] \
    [list [$die yMin] [expr {[$die dy] / $step}] $step]
  set failed [catch {
    foreach box $tiles {
      file delete $check_file
      drt::check_drc -output_file $check_file -box $box
      lassign [eco_read_markers $check_file $names] count check_names
      if {$count} {
        file copy -force $check_file [file rootname $check_file]_[join $box _].rpt
      }
      incr markers $count
      set found [concat $found $check_names]
    }
  } message]
  eco_set_grid $grid $xpattern $ypattern
  if {[$grid getGridX] ne $xs || [$grid getGridY] ne $ys} {
    error "the routing grid did not come back as it was"
  }
  if {$failed} {
    error "routing check: $message"
  }
  return [list $markers [lsort -unique $found] [llength $tiles]]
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

# The tiles of the named nets in a session of their own (eco_check.tcl).
# Returns {markers {net names} tiles}.
proc eco_check_fresh {check_file names} {
  set base      [file rootname $check_file]
  set database  ${base}.odb
  set net_file  ${base}_nets.txt
  set result    ${base}_result.txt
  file delete $result
  write_db $database
  set channel [open $net_file w]
  puts $channel [join $names \n]
  close $channel
  set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
  set ::env(ECO_CHECK_DB)     $database
  set ::env(ECO_CHECK_NETS)   $net_file
  set ::env(ECO_CHECK_REPORT) $check_file
  set ::env(ECO_CHECK_RESULT) $result
  if {[catch {exec openroad -no_init -no_splash -exit -threads $threads \
                -log ${base}.log [file join $::eco_route_dir eco_check.tcl] >@ stdout 2>@ stderr} message]} {
    error "the routing check session failed: $message"
  }
  if {![file exists $result]} {
    error "the routing check session wrote no result"
  }
  set channel [open $result]
  set found [read $channel]
  close $channel
  file delete $database
  if {[llength $found] != 3} {
    error "the routing check result cannot be read: $found"
  }
  return $found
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
  if {[info exists ::env(ECO_FREE_NETS)]} {
    foreach name $::env(ECO_FREE_NETS) {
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
  # is routed again from its guides, as in the main routing stage. The
  # incremental routing beside kept wiring took 30.5 min for its first
  # iteration and left 7,034 markers (run a7); with only the clock nets
  # kept (run rb1), 2,887 of the 2,901 M1 spacing markers named a kept
  # clock net and stayed through three iterations. The clock nets keep
  # their route guides and non-default rule, so the tree is routed as in
  # the main stage; the skew is read again after the final stage.
  set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
  if {$route_all} {
    set all 0
    set clocks 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        if {[$net getSigType] eq "CLOCK"} {
          incr clocks
        }
        odb::dbWire_destroy [$net getWire]
        incr all
      }
    }
    incr near $all
    puts "ECO routing: ECO_ROUTE_ALL frees the wiring of $all more nets ($clocks clock nets)"
  }

  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  set start    [clock seconds]
  set to_route {}
  set unguided {}
  set wired    0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr wired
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
  puts "ECO routing: $wired nets keep their wiring, [llength $to_route] to route"

  # The start database keeps the pin access points of its last routing,
  # which the kept wiring uses. With the nets held as special nets the
  # router crashed while writing its new ones back (dbITerm::setAccessPoint,
  # run a3's timing ECO), so they were removed; with the wiring kept as it
  # is, removing them left pins without access point (DRT-1231, run a5's
  # first two attempts), so they stay.

  # A pin without access point (DRT-1231) frees the wiring within 1 um of
  # it, and the router runs again, at most twice.
  for {set attempt 1} {1} {incr attempt} {
    file delete $violation_file
    if {![catch {detailed_route -output_drc $violation_file -verbose 1} message]} {
      break
    }
    if {$attempt > 2 || ![regexp {DRT-1231} $message]} {
      error "detailed routing after the ECO: $message"
    }
    set freed [eco_free_near $changed [expr {2 * $attempt * $::eco_halo_um}]]
    incr near [llength $freed]
    set to_route [concat $to_route $freed]
    puts "ECO routing: attempt $attempt stopped on a pin without access point; [llength $freed] more nets lose their wiring"
  }
  lassign [eco_read_markers $violation_file] router_markers names
  set seconds [expr {[clock seconds] - $start}]
  puts "ECO routing: router $router_markers markers in $seconds s"

  # The tiled check judges routing beside kept wiring. With every net
  # routed (ECO_ROUTE_ALL) no wiring is kept, the router's own count covers
  # the whole design as in the main routing stage, and the tiled check is
  # not run: a bare drt::check_drc also reports false markers at its tiles'
  # edges, which sign-off's routing check leaves out, and over run a8's
  # signed-off database (which passed that check) it read 183, so it would
  # stop a clean routing. Sign-off's routing and drc checks judge the result.
  if {$route_all} {
    set check_markers 0
    set check_names {}
    set tiles 0
    puts "ECO routing: every net routed, tiled check not run (the router's count covers the design)"
  } else {
    set check_file [file rootname $violation_file]_check.rpt
    lassign [eco_check_fresh $check_file $to_route] check_markers check_names tiles
    puts "ECO routing: check $check_markers markers on routed nets in $tiles tiles"
  }
  check_antennas -report_file $antenna_file
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  return [dict create near $near routed [llength $to_route] kept $wired seconds $seconds \
            router $router_markers check $check_markers tiles $tiles \
            violations [expr {$router_markers + $check_markers}] \
            named [lsort -unique [concat $names $check_names]]]
}
