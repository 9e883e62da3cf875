# ===========================================================================
# eco_slew.tcl : slew misses on extracted wiring, for the ECO stages
# ===========================================================================
# Sourced by eco.tcl (timing ECO), eco_revb.tcl (revision B) and
# global_route.tcl (its count of pins over the slew target).

# Input pins of data nets over a slew limit (ps) at any corner, on the
# parasitics in hand. Clock nets are left out: the tree is frozen.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[string match clknet* $net_name] || [string match */CLK $name] || ($driver ne "" &&
        ([string match ICG* [get_property [$driver instance] ref_name]] || [string match clkbuf* [get_full_name [$driver instance]]]))} {
      continue
    }
    lappend found $name
  }
  return [lsort -unique $found]
}

# Slew on extracted wiring. repair_design judges the nets that it changes on
# placement estimates, and in run a3's routed repair it found 4 of the 36
# slew misses: 35 are scan-enable pins at FF, at the far ends of nets that a
# BUFx24 drives to 60 to 85 loads, where the wire's resistance, not the
# driver, makes the slew (0.02 ns at the driver, 0.335 ns at the far pin;
# the FF view's pin capacitance is a quarter above the SS one's). So each
# net with pins over the limit less the margin, on the extracted
# parasitics, gets one buffer that drives those pins from their centroid
# (from halfway to the driver where they are all its loads). Clock nets
# are left alone: the tree is frozen.
proc split_slew_loads {margin} {
  set limit [expr {320.0 * (100 - $margin) / 100}]
  set by_net [dict create]
  foreach name [slew_violators $limit] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    dict set by_net [get_full_name [get_nets -of_objects $pin]] $name 1
  }
  # insert_buffer may name a buffer otherwise than asked, so the new cells
  # are found by their absence before.
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set index 0
  foreach net_name [lsort [dict keys $by_net]] {
    set loads [dict keys [dict get $by_net $net_name]]
    set x 0.0
    set y 0.0
    foreach name $loads {
      set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set all [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
    if {[llength $all] == [llength $loads]} {
      set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
      if {[llength $driver] == 1} {
        set dbox [[sta::sta_to_db_inst [$driver instance]] getBBox]
        set x [expr {($x + ([$dbox xMin] + [$dbox xMax]) / 2.0) / 2.0}]
        set y [expr {($y + ([$dbox yMin] + [$dbox yMax]) / 2.0) / 2.0}]
      }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [expr {[llength $loads] <= 4 ? "BUFx2_ASAP7_75t_L" : [llength $loads] <= 16 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    insert_buffer -net $net_name -load_pins [get_pins $loads] -buffer_cell $cell \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    puts "Slew split: $net_name, [llength $loads] loads to eco_slew_$index ($cell)"
    incr index
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  puts "Slew split: [llength $added] buffers on [dict size $by_net] nets (limit [format %.1f $limit] ps): [join $added]"
  return $added
}
