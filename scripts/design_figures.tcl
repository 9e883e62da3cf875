# ===========================================================================
# design_figures.tcl : SLVT share, utilization, outline and pin sides
# ===========================================================================
source [file join [file dirname [info script]] .. flow config.tcl]

# ---------------------------------------------------------------------------
# Limits of the specification
# ---------------------------------------------------------------------------
set slvt_share_limit 32.0
set aspect_target    1.5
set aspect_tolerance 0.02
set utilization_target    54.0
set utilization_tolerance 2.0

set pin_sides {
  west  {desc_*}
  east  {verdict_*}
  north {rpt_*}
  south {clk_tod rst_tod_n tod_time* scan_* clk_core rst_core_n}
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} {
  puts "FAIL design_figures: database $database is missing"
  exit 1
}
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL design_figures: $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Cells and Vt mix
# ---------------------------------------------------------------------------
# Fill and decap (CORE_SPACER) count nowhere, taps only in utilization.
set cell_count  0
set slvt_count  0
set rvt_count   0
set tap_count   0
set macro_count 0
set cell_area   0.0
set tap_area    0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK {
      incr macro_count
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP {
      incr tap_count
      set tap_area [expr {$tap_area + $area}]
    }
    CORE_SPACER {
    }
    default {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt_count
      } elseif {[string match *_R [$master getName]]} {
        incr rvt_count
      }
    }
  }
}
if {!$cell_count} {
  puts "FAIL design_figures: $database holds no standard cells"
  exit 1
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "cells        %7d standard cells, %d SLVT (%.1f%%), %d RVT, the rest LVT; %d taps, %d macros" \
  $cell_count $slvt_count $slvt_share $rvt_count $tap_count $macro_count]
if {$slvt_share > $slvt_share_limit} {
  lappend failures [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_share_limit]
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
if {$die_height <= 0 || $core_height <= 0} {
  puts "FAIL design_figures: $database has no die or core area"
  exit 1
}
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "utilization  %7.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a %.0f um2 core)" \
  $utilization $cell_area $tap_area $macro_area $core_area]

# The outline is sized for the routed design, so a placed database, which
# lacks the tree and the hold buffers, is held to the upper bound only.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$utilization > $utilization_target + $utilization_tolerance ||
    ($routed && $utilization < $utilization_target - $utilization_tolerance)} {
  lappend failures [format "utilization %.1f%% off %.0f%% by more than %.0f points" \
    $utilization $utilization_target $utilization_tolerance]
}
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set aspect [expr {$width / $height}]
  puts [format "%-12s %7.3f x %.3f um, %.0f um2, aspect %.3f:1" \
    $name $width $height [expr {$width * $height}] $aspect]
  if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
    lappend failures [format "%s aspect %.3f:1, not %.1f:1 wider than tall" $name $aspect $aspect_target]
  }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
set port_count 0
set misplaced  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set name [$bterm getName]
  set side ""
  foreach {group_side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $group_side
      }
    }
  }
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape xMin] <= [$die xMin]} { lappend edges west }
      if {[$shape xMax] >= [$die xMax]} { lappend edges east }
      if {[$shape yMin] <= [$die yMin]} { lappend edges south }
      if {[$shape yMax] >= [$die yMax]} { lappend edges north }
    }
  }
  if {$side eq "" || [lsort -unique $edges] ne [list $side]} {
    lappend misplaced "$name on {[lsort -unique $edges]}, expected {$side}"
  }
}
puts [format "pin sides    %7d ports, %d off their side" $port_count [llength $misplaced]]
foreach line [lrange $misplaced 0 9] {
  puts "  $line"
}
if {[llength $misplaced]} {
  lappend failures "[llength $misplaced] ports off their side, such as [lindex $misplaced 0]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set summary [format "SLVT %.1f%%, utilization %.1f%%, core %.1f x %.1f um (%.3f:1), %d ports on their sides" \
  $slvt_share $utilization $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {$port_count - [llength $misplaced]}]]
if {[llength $failures]} {
  puts "FAIL design_figures: [join $failures {, }] ($summary)"
  exit 1
}
puts "PASS design_figures: $summary"
