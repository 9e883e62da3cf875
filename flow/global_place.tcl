# ===========================================================================
# global_place.tcl : timing-driven global placement
# ===========================================================================
source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan.odb
read_constraints $sdc_func
set_flow_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Core reset synchronizer
# ---------------------------------------------------------------------------
# Both stages stand fixed side by side in the row at core_reset_point
# (config.tcl), on free sites, before the rest is placed around them.
proc fixed_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc place_fixed_in_row {block inst x y} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set site  [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set boxes [fixed_boxes $block]
    for {set step 0} {$step < 400} {incr step} {
      set lx [expr {$start + $step * $site}]
      set ly [$box yMin]
      set ux [expr {$lx + $width}]
      set uy [expr {$ly + $height}]
      if {$ux > [$box xMax]} {
        break
      }
      set free 1
      foreach other $boxes {
        lassign $other olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $lx $ly
        $inst setPlacementStatus FIRM
        return [list $lx $ly]
      }
    }
    error "no free site for [$inst getName] in row [$row getName]"
  }
  error "no row at y $y for [$inst getName]"
}

set core [$block getCoreArea]
lassign $core_reset_point fraction_x fraction_y
set reset_x [expr {round([$core xMin] + $fraction_x * [$core dx])}]
set reset_y [expr {round([$core yMin] + $fraction_y * [$core dy])}]
foreach name $core_reset_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "core reset synchronizer: no cell $name"
  }
  lassign [place_fixed_in_row $block $inst $reset_x $reset_y] x y
  puts [format "Core reset synchronizer: %s fixed at (%.3f, %.3f) um" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set reset_x [expr {$x + [[$inst getMaster] getWidth]}]
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spares stand on a small grid around the centre of their registers, each
# input held by a tie cell of its own so that an ECO can free it alone.
# They are marked dont_touch, so that repair neither sizes nor removes them.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set spare_count 0
set untouchable {}
foreach {cluster pattern cells} $spare_clusters {
  set sum_x 0
  set sum_y 0
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr found
    }
  }
  if {!$found} {
    error "spare cluster $cluster: no register matches $pattern"
  }
  set centre_x [expr {$sum_x / $found}]
  set centre_y [expr {$sum_y / $found}]
  set total    [tcl::mathop::+ {*}[dict values $cells]]
  set columns  [expr {int(ceil(sqrt($total)))}]
  set step     [expr {round($spare_spread * $dbu / $columns)}]
  set index    0
  dict for {cell count} $cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    for {set copy 0} {$copy < $count} {incr copy} {
      set name  spare_${cluster}_[string tolower $cell]_$copy
      set spare [odb::dbInst_create $block $master $name]
      set x [expr {$centre_x + ($index % $columns - $columns / 2) * $step}]
      set y [expr {$centre_y + ($index / $columns - $columns / 2) * $step}]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin  [[$iterm getMTerm] getName]
        set tie  [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
        set net  [odb::dbNet_create $block ${name}_$pin]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        [$tie findITerm [lindex $tie_low 1]] connect $net
        $iterm connect $net
        lappend untouchable $tie $net
      }
      lappend untouchable $spare
      incr index
      incr spare_count
    }
  }
  puts [format "Spare cluster %s: %d cells at (%.1f, %.1f) um beside %d registers" \
    $cluster $total [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $found]
}

# global_connect passes over dont_touch cells, so the supplies come first.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_1_global_place.odb
