# ===========================================================================
# eco_route.tcl : detailed routing of the changed nets after an ECO
# ===========================================================================
# Sourced by eco.tcl (timing ECO) and eco_revb.tcl (revision B), once the
# incremental global router has ended and so renewed the route guides of
# every changed net, whose wiring is gone.
#
# The router assigns tracks to every net that has guides, wired or not, and
# moves wires it may rip up. Kept wiring beside new tracks gave run a1's
# first ECO 950,661 markers at 37 GB; with the guides of wired nets cleared,
# its guide processing grew past 35 GB before routing a net (run a2's
# timing ECO, twice, and the first revision B trial). So every net that
# keeps its wiring is held as a special net for the router's session: a
# special wire with the same shapes stands in for its wiring, which is
# detached meanwhile, and its guides are put aside. The router then sees
# those shapes as fixed metal and routes only the rest. Afterwards each held
# net gets its own wiring and guides back, and the stage fails unless every
# held wire is shape for shape what it was.
#
# Nets whose shapes on M1 to M3 lie over or beside a changed cell are not
# held, since their wires may block the new pins: they are routed again from
# their guides. Each round of routing ends with a check of its own (see
# eco_route), and the nets that its markers name are routed again in the
# next round, up to four rounds.

set eco_halo_um 0.5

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

proc eco_signature {shapes} {
  return [lmap shape $shapes { lrange $shape 1 end }]
}

# Buckets of 2 um that the halo boxes of the changed cells touch.
proc eco_halo_buckets {changed} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set halo   [expr {round($::eco_halo_um * $dbu)}]
  set step   [expr {2 * $dbu}]
  set boxes  {}
  set bucket [dict create]
  foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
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

proc eco_save_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}

proc eco_restore_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# Holds a wired net: special wire of the same shapes, wiring detached,
# guides put aside.
proc eco_hold {net shapes} {
  set name [$net getName]
  dict set ::eco_guides $name [eco_save_guides $net]
  dict set ::eco_signatures $name [eco_signature $shapes]
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape object is_via x y x0 y0 x1 y1
    if {$is_via} {
      odb::dbSBox_create $swire $object $x $y NONE
    } else {
      odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  dict set ::eco_held $name $wire
}

# Ends the hold: each held net gets its wiring and guides back unchanged.
proc eco_unhold {} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name wire} $::eco_held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "the router wired the held net $name"
    }
    $wire attach $net
    if {[eco_signature [eco_wire_shapes $wire]] ne [dict get $::eco_signatures $name]} {
      incr changed
      puts "held net $name came back with other shapes"
    }
    eco_restore_guides $net [dict get $::eco_guides $name]
  }
  if {$changed} {
    error "$changed held nets came back with other shapes"
  }
  set ::eco_held [dict create]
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
# line for line what it was. Returns {markers {net names}}.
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

# Routes the nets without wiring. changed: the cells that the ECO added,
# moved or resized. Returns a dict of figures.
#
# The router does not judge new wires against the held special wires in
# every rule: run a3's first timing ECO, routed in one round, came out with
# 74 corner-spacing, end-of-line and spacing markers in sign-off's routing
# check, all between a rerouted net and a held one. So each round ends with
# the router's own check (drt::check_drc) over the box of the nets routed
# in it, once every net is regular again; the nets that its markers name
# lose their wiring and are routed in the next round, beside the rest held.
proc eco_route {violation_file antenna_file changed {rounds 4}} {
  set block [ord::get_db_block]
  set ::eco_held       [dict create]
  set ::eco_guides     [dict create]
  set ::eco_signatures [dict create]
  eco_fill

  # Round 1 also routes the nets beside the changed cells.
  set halo [eco_halo_buckets $changed]
  set near 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" &&
        [eco_near_changed [eco_wire_shapes [$net getWire]] $halo]} {
      odb::dbWire_destroy [$net getWire]
      incr near
    }
  }
  puts "ECO routing: $near nets beside changed cells lose their wiring"

  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  set start   [clock seconds]
  set routed  0
  set history {}
  set check_file [file rootname $violation_file]_check.rpt
  for {set round 1} {1} {incr round} {
    # Hold every wired net; list the nets to route.
    set to_route {}
    set unguided {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        eco_hold $net [eco_wire_shapes $wire]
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
    incr routed [llength $to_route]
    puts "ECO routing round $round: [dict size $::eco_held] nets held, [llength $to_route] to route"

    # The start database keeps the pin access points of its last routing.
    # With them in place the router crashed while writing its new ones back
    # (dbITerm::setAccessPoint, run a3's timing ECO), so they are removed
    # and the router computes them again.
    foreach ap [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $ap
    }
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
    }

    file delete $violation_file
    if {[catch {detailed_route -output_drc $violation_file -verbose 1} message]} {
      if {![regexp {DRT-1231} $message]} {
        error "detailed routing after the ECO, round $round: $message"
      }
      # A pin without access point: the nets named lose their wiring too.
      set names [lmap {match name} [regexp -all -inline {net ([^ ]+)} $message] { set name }]
      set router_markers -1
    } else {
      lassign [eco_read_markers $violation_file] router_markers names
    }
    eco_unhold

    # The router's own check over the nets routed in this round.
    set check_markers 0
    set tiles 0
    if {$router_markers >= 0} {
      lassign [eco_check $check_file $to_route] check_markers check_names tiles
      set names [concat $names $check_names]
    }
    set names [lsort -unique $names]
    lappend history [list $round [llength $to_route] $router_markers $check_markers]
    puts "ECO routing round $round: router $router_markers markers, check $check_markers markers in $tiles tiles"
    if {$router_markers == 0 && $check_markers == 0} {
      break
    }
    if {$round >= $rounds} {
      break
    }
    set freed 0
    foreach name $names {
      set net [eco_find_net $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    if {$freed == 0} {
      error "round $round left markers on no net that can be routed again: [lrange $names 0 9]"
    }
    puts "ECO routing round $round: $freed nets named by markers lose their wiring"
  }
  set seconds [expr {[clock seconds] - $start}]
  check_antennas -report_file $antenna_file
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  return [dict create near $near routed $routed rounds $round seconds $seconds \
            violations [expr {max($router_markers, 0) + $check_markers}] history $history]
}
