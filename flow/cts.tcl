# ===========================================================================
# cts.tcl : clock trees, timing repair and legal placement
# ===========================================================================
source [file join [file dirname [info script]] corners.tcl]

set stage_start [clock seconds]
open_corner_stage 3_place.odb
read_constraints $sdc_func
set_flow_parasitics

# Clock wires are estimated on M5 (19 ohm/um), where the platform's clock
# estimate takes 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Macro clock gates
# ---------------------------------------------------------------------------
# Each macro clock pin has a gate of its own, which the placer leaves beside
# its enable logic, up to 60 um from the pin. Each gate is moved beside its
# pin, so that the tree reaches the gate and the gated net stays short.
# An ICGx1 cannot drive the pin's 25 fF within the slew limit, so a buffer
# beside the pin takes the load.
set macro_pin_buffer BUFx8_ASAP7_75t_L
set gate_offset      [expr {round(($macro_halo + 0.5) * $dbu)}]
set macro_gates      {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set x [expr {[$box xMin] - $gate_offset - [[$gate getMaster] getWidth]}]
      } else {
        set x [expr {[$box xMax] + $gate_offset}]
      }
      set y [expr {$y - [[$gate getMaster] getHeight] / 2}]
      $gate setLocation $x $y
      lappend macro_gates [list [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
set index 0
foreach gate $macro_gates {
  lassign $gate net x y
  insert_buffer -net $net -buffer_cell $macro_pin_buffer -location [list $x $y] \
    -buffer_name macro_clock_buffer_[incr index]
}
puts "Moved [llength $macro_gates] macro clock gates beside their pins"
detailed_placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# BUFx24, the builder's own choice, gave 2,600 large buffers for the same
# skew. Buffers up to BUFx12 halve the tree's input capacitance.
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $cts_buffers -root_buf $cts_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_1_tree

# ---------------------------------------------------------------------------
# Small gated groups
# ---------------------------------------------------------------------------
# The builder gives every gated net three buffers, also where a gate clocks
# a few registers beside it (the lookup's valid and LRU bits). Such a gate
# drives its registers itself, which made those registers the latest sinks
# by 40 ps before.
set small_group 8

proc gated_tree {net} {
  set buffers {}
  set sinks   {}
  set todo    [list $net]
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend sinks $inst
        continue
      }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [list $buffers $sinks]
}

set collapsed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [gated_tree [[$inst findITerm GCLK] getNet]] buffers sinks
  if {![llength $buffers] || [llength $sinks] > $small_group} {
    continue
  }
  if {[lsearch -exact [lmap sink $sinks {[$sink getMaster] isBlock}] 1] >= 0} {
    continue
  }
  foreach buffer $buffers {
    lappend collapsed [sta::find_instance [$buffer getName]]
  }
}
# remove_buffers strips every buffer, the clock trees too, when it is
# given nothing or a name that it cannot find.
if {[llength $collapsed] && "" ni $collapsed} {
  remove_buffers {*}$collapsed
}

# ---------------------------------------------------------------------------
# Far registers
# ---------------------------------------------------------------------------
# The builder gives the few ungated registers no leaf buffers: each branch
# buffer of the last level drives up to 16 of them directly, up to 57 um
# away, and one gated leaf can reach as far. A register far from its driver
# sees the long net's slew and wire, and the farthest became the latest
# sink at the slow corner. Such a register moves to the nearest net of the
# same gate's tree (or of the ungated tree) that drives registers, where
# that net's driver is nearer by a margin; the nets of one tree's last
# level arrive within a few ps of each other, so the move shortens only the
# wire.
set far_register 30
set far_margin   10

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The register clock pins of a net: dummy loads, buffers, gates and macros
# aside.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [tree_buffer $inst] || [[$inst getMaster] isBlock]
        || [string match ICG* [[$inst getMaster] getName]]
        || [string match clkload* [$inst getName]]} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc move_far_registers {clock far margin} {
  set moved {}
  set roots [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $roots]} {
    set root  [lindex $roots 0]
    set roots [lrange $roots 1 end]
    set leaves {}
    set todo   [list $root]
    while {[llength $todo]} {
      set net  [lindex $todo 0]
      set todo [lrange $todo 1 end]
      set branches 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set output [$inst findITerm GCLK]
        } elseif {[tree_buffer $inst]} {
          set output [$inst findITerm Y]
          incr branches
        } else {
          continue
        }
        if {[$output getNet] eq "NULL"} {
          continue
        }
        if {[tree_buffer $inst]} {
          lappend todo [$output getNet]
        } else {
          lappend roots [$output getNet]
        }
      }
      if {!$branches && [llength [register_pins $net]]} {
        lappend leaves $net
      }
    }
    set moves {}
    foreach net $leaves {
      foreach iterm [register_pins $net] {
        set now [distance $iterm [net_driver $net]]
        if {$now <= $far} {
          continue
        }
        set best ""
        set best_distance [expr {$now - $margin}]
        foreach leaf $leaves {
          set there [distance $iterm [net_driver $leaf]]
          if {$there < $best_distance} {
            set best $leaf
            set best_distance $there
          }
        }
        if {$best ne ""} {
          lappend moves $iterm $best
          lappend moved [format "%s %.1f to %.1f um" [[$iterm getInst] getName] $now $best_distance]
        }
      }
    }
    foreach {iterm net} $moves {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $moved
}

set moved [move_far_registers clk_core $far_register $far_margin]
puts "Moved [llength $moved] far registers to nearer leaf nets"
foreach line $moved {
  puts "  $line"
}

# ---------------------------------------------------------------------------
# Clock pin slew
# ---------------------------------------------------------------------------
# A clock pin can still see more slew than the specification's limit at the
# typical corner. Such pins get a buffer of their own on each net, ahead of
# the trims below, which count its delay. The guard leaves room for routing.
set slew_guard  5
set slew_buffer BUFx4_ASAP7_75t_L

proc buffer_slow_sinks {limit buffer} {
  sta::worst_slack_cmd max
  set scene [list [sta::find_scene $::clock_slew_corner]]
  set slow  {}
  foreach pin [clock_sinks] {
    set vertex [lindex [$pin vertices] 0]
    if {[$vertex slew_scenes_string rise $scene max 0 1] > $limit} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index [llength [get_cells -quiet clock_slew_*]]
  dict for {net pins} $slow {
    insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name clock_slew_[incr index]
  }
  return [dict size $slow]
}

estimate_parasitics -placement
set slew_fixes [buffer_slow_sinks [expr {$clock_slew_max - $slew_guard}] $slew_buffer]
puts "Buffered $slew_fixes clock nets for slew"

# ---------------------------------------------------------------------------
# Macro clocks
# ---------------------------------------------------------------------------
# The builder balances the macros to the latest registers, with delay
# buffers ahead of their gates, which lengthens the ungated tree. The macro
# read paths are the longest in the block, so each macro gate is hung on an
# earlier net of its own branch instead, which brings its pin to the early
# end of the skew window. A gate may land up to one trim step below the
# window, since the trim below lifts it again. The macro inputs gain hold
# slack in the same step. The skew target leaves 20 ps of the
# specification's 80 ps to routing, which took 5.5 ps in a trial.
set skew_target  60
set trim_step    25
set macro_steps  12

proc slow_latencies {clock} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [clock_sinks] {
    set latency [sink_latency $pin $clock]
    if {[dict exists $latency slow]} {
      dict set latencies [sta::sta_to_db_inst [$pin instance]] [dict get $latency slow]
    }
  }
  return $latencies
}

proc driver_latency {iterm} {
  set pin [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]] -filter "direction == output"]
  return [dict get [sink_latency $pin clk_core] slow]
}

proc advance_macro_clocks {lowest steps} {
  sta::worst_slack_cmd max
  set moves {}
  foreach pin [clock_sinks] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set latency [sink_latency $pin clk_core]
    if {![[$inst getMaster] isBlock] || ![dict exists $latency slow]} {
      continue
    }
    set need [expr {[dict get $latency slow] - $lowest}]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set gate  [[net_driver [$iterm getNet]] getInst]
    while {![string match ICG* [[$gate getMaster] getName]]} {
      set gate [[net_driver [[$gate findITerm A] getNet]] getInst]
    }
    set clock_pin [$gate findITerm CLK]
    set net       [$clock_pin getNet]
    set start     [driver_latency [net_driver $net]]
    set chosen    ""
    for {set step 0} {$step < $steps} {incr step} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [net_driver [$input getNet]] eq ""} {
        break
      }
      set net  [$input getNet]
      set gain [expr {$start - [driver_latency [net_driver $net]]}]
      if {$gain > $need} {
        break
      }
      set chosen $net
    }
    if {$chosen ne ""} {
      lappend moves $clock_pin $chosen
    }
  }
  # A buffer left without loads goes, and so does its chain above.
  foreach {clock_pin net} $moves {
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set buffer [[net_driver $old] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $above
    }
  }
  return [expr {[llength $moves] / 2}]
}

estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[dict values [slow_latencies clk_core]]]
set advanced [advance_macro_clocks [expr {$latest - $skew_target - $trim_step}] $macro_steps]
puts "Hung $advanced macro clock gates on earlier nets"

# ---------------------------------------------------------------------------
# Early sinks
# ---------------------------------------------------------------------------
# The builder balances the gated trees coarsely. Sinks more than the skew
# target ahead of the latest sink at the slow corner get a buffer in front,
# so that the delay is added behind the gates and the ungated tree stays as
# built. A group whose latest sink can take a buffer's delay gets it right
# after its gate, and the rest get one a leaf net at a time.
set trim_buffer  BUFx4_ASAP7_75t_L
set trim_rounds  3
set trim_count   0

proc trim_early_sinks {clock floor_margin step buffer} {
  set latencies [slow_latencies $clock]
  set latest    [tcl::mathfunc::max {*}[dict values $latencies]]
  set floor     [expr {$latest - $floor_margin}]
  set index     [llength [get_cells -quiet clock_trim_*]]
  set trimmed   0

  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set values [lmap sink [lindex [gated_tree [[$gate findITerm GCLK] getNet]] 1] {
      expr {[dict exists $latencies $sink] ? [dict get $latencies $sink] : [continue]}
    }]
    if {![llength $values] || [tcl::mathfunc::min {*}$values] >= $floor
        || [tcl::mathfunc::max {*}$values] + $step > $latest} {
      continue
    }
    set output [get_pins -of_objects [sta::find_instance [$gate getName]] -filter "direction == output"]
    insert_buffer -net [get_nets -of_objects $output] -buffer_cell $buffer \
      -buffer_name clock_trim_[incr index]
    incr trimmed
  }
  if {$trimmed} {
    puts [format "Latest %s sink %.1f ps, %d gates trimmed" $clock $latest $trimmed]
    return $trimmed
  }

  set early {}
  foreach pin [clock_sinks] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $latencies $inst] && [dict get $latencies $inst] < $floor} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $early {
    insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name clock_trim_[incr index]
  }
  puts [format "Latest %s sink %.1f ps, %d leaf nets trimmed" $clock $latest [dict size $early]]
  return [dict size $early]
}

for {set round 0} {$round < $trim_rounds} {incr round} {
  estimate_parasitics -placement
  set trimmed [trim_early_sinks clk_core $skew_target $trim_step $trim_buffer]
  incr trim_count $trimmed
  if {!$trimmed} {
    break
  }
}
puts "Removed [llength $collapsed] buffers of small gated groups, added $trim_count trim buffers"

detailed_placement
estimate_parasitics -placement
report_clock_tree 4_2_tree

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
source [file join $flow_dir scan_order.tcl]
reorder_scan_chains $report_dir/4_cts_scan_chains.txt

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

set timing $report_dir/4_cts_timing.rpt
file delete $timing
report_corner_timing "tree, before repair" $timing

puts "Tree built after [expr {[clock seconds] - $stage_start}] s"

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Setup works to its margins, and hold is repaired at every corner
# together. Shift-mode hold follows in a session of its own
# (shift_hold.tcl), since one session holds one mode's constraints.
set buffers_before [llength [get_cells -quiet hold*]]
repair_setup
repair_hold
global_connect
puts "Hold buffers and delay cells: [expr {[llength [get_cells -quiet hold*]] - $buffers_before}] added"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing "tree, after repair" $timing
set channel [open $timing a]
puts $channel [format "restart-controlled registers: worst setup %.1f ps" [restart_slack]]
close $channel
puts "Repaired after [expr {[clock seconds] - $stage_start}] s"

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
check_supplies
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing
report_clock_tree 4_cts
report_cell_usage -file $report_dir/4_cts_cells.json

write_db $build_dir/4_1_cts.odb
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
