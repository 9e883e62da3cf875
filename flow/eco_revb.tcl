# ===========================================================================
# eco_revb.tcl : revision B dropout threshold on revision A's layout
# ===========================================================================
# Writes the revision's routed database, 5_2_route.odb in its folder; its
# extraction, the timing ECO in place (eco.tcl) and the final stage then run
# there as in revision A (eco/eco_layout.mk).
set flow_root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) $flow_root/build/revb
}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rvt.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]

set stage_start [clock seconds]
set start_db   [file normalize [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$root_dir/build/greenbrier/6_final.odb"}]]
set start_spef [expr {[info exists ::env(START_SPEF)] ? $::env(START_SPEF) : "[file rootname $start_db].spef"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$root_dir/build/revb/1_synth.v"}]
file mkdir $build_dir/logs

read_corner_views
read_db $start_db
set ::clock_tree_built 1
read_constraints $sdc_func
set_flow_parasitics
foreach name [dict keys $timing_corners] {
  read_spef -corner $name $start_spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set summary $report_dir/5_3_eco_revb.rpt
set chains  $report_dir/5_3_eco_scan_chains.txt
file delete $summary $chains
set lines {}

proc note {text} {
  lappend ::lines $text
  puts $text
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "$name is not in $::start_db"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net behind any chain of buffers and hold buffers (repair may have
# put them on any net of the start database).
proc unbuffered {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# ---------------------------------------------------------------------------
# Names of the patched synthesis
# ---------------------------------------------------------------------------
# The threshold flip-flops take the names that Yosys gives them, so that
# sign-off matches them register by register.
set threshold_register {dropout_threshold[%d]_reg}
set channel [open $synth_netlist]
set netlist [read $channel]
close $channel
for {set bit 0} {$bit < 8} {incr bit} {
  set name [format $threshold_register $bit]
  if {![regexp "\\n *DFF\[A-Za-z0-9_\]* +\\\\[string map {[ \\[ ] \\]} $name] " $netlist]} {
    error "$synth_netlist has no flip-flop $name"
  }
}
unset netlist

# ---------------------------------------------------------------------------
# Timing before the edit
# ---------------------------------------------------------------------------
proc pin_slack {name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  return [get_property $pin slack_max]
}

proc watched_slacks {} {
  set figures [list p5_restart_reg/D [pin_slack u_ctx_path.p5_restart_reg/D]]
  for {set bit 4} {$bit < 12} {incr bit} {
    lappend figures "p5_gap\[$bit\]_reg/D" [pin_slack "u_ctx_path.p5_gap\[$bit\]_reg/D"]
  }
  lappend figures "restart-controlled ctx_out" [restart_slack]
  return $figures
}

proc report_watched {title} {
  note $title
  set figures [watched_slacks]
  foreach {name slack} $figures {
    note [format "  %-28s %8.1f ps" $name $slack]
  }
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  note [format "  setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::worst_slack_scene $slow min]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
  return $figures
}

note "Start: $start_db"
set extracted [report_watched "Setup slack at SS, start database, extracted ($start_spef)"]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]}]
}

set start_places [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_link_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan successor of a flop's output net: the one scan input or scan
# output port reached through buffers, and the pin on the net where that
# path starts.
proc scan_successor {net} {
  set found {}
  set todo [list [list $net ""]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net first
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set head [expr {$first eq "" ? $iterm : $first}]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $head]
      } elseif {[is_link_buffer $inst]} {
        lappend todo [list [pin_net $inst Y] $head]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan successors on [$net getName]"
  }
  return [lindex $found 0]
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {[$::block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net  [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set pin [lindex [scan_successor $net] 0]
      if {[string match *dbBTerm $pin]} {
        break
      }
      set inst [$pin getInst]
      lappend flops [$inst getName]
      set net [pin_net $inst QN]
    }
    if {[$pin getName] ne "scan_out\[$chain\]"} {
      error "scan_in\[$chain\] reaches [$pin getName]"
    }
    lappend chains $flops
  }
  return $chains
}

set chains_before [trace_chains]

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cells and spares
# ---------------------------------------------------------------------------
set added   {}
set created {}
set spares  {}
set ties    0

# Revision A's open slew misses (signoff/pending: scan-enable pins at FF,
# made by the wire's resistance to the far loads of two nets): revision B
# routes every signal net again anyway, so the far loads of each net over
# the limit less the design margin, on revision A's extracted wiring, get
# a buffer of their own here (eco_slew.tcl), as the routed timing ECO did
# in run a4. The buffers count among the added cells.
foreach name [split_slew_loads $design_margin] {
  lappend added [$block findInst $name]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::created $net
  return $net
}

# A new cell starts amid the cells it serves, and legalization puts it in
# the nearest gap.
proc add_cell {master name anchors} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [$anchor getLocation] ax ay
    incr x $ax
    incr y $ay
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# The spare of a type nearest to the anchor, freed of its ties.
proc take_spare {cluster type anchor} {
  lassign [$anchor getLocation] ax ay
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_${cluster}_${type}_* $name] || [string match *_tie_* $name] || $inst in $::spares} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return ""
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set tie [net_driver $net]
    if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "[$best getName]/[[$iterm getMTerm] getName] is not tied"
    }
    $net setDoNotTouch 0
    [$tie getInst] setDoNotTouch 0
    $iterm disconnect
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
    incr ::ties
  }
  lappend ::spares $best
  return $best
}

# A spare where one stands free, else a new cell.
proc spare_or_new {cluster type master name anchor} {
  set inst [take_spare $cluster $type $anchor]
  if {$inst eq ""} {
    set inst [add_cell $master $name $anchor]
  }
  return $inst
}

proc wire {inst args} {
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

set flop SDFHx1_ASAP7_75t_L
set fast SL

# ---------------------------------------------------------------------------
# Threshold flip-flops
# ---------------------------------------------------------------------------
# They take the clock leaf and scan enable of the tick shift's last bit,
# whose clock is not gated.
set anchor_flop [find_inst {u_config.control_value[8]_reg}]
set leaf        [pin_net $anchor_flop CLK]
set scan_enable [pin_net $anchor_flop SE]
set threshold   {}
set threshold_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [add_cell $flop [string map {[ \\[ ] \\]} [format $threshold_register $bit]] $anchor_flop]
  set net  [new_net "dropout_threshold_n\[$bit\]"]
  wire $inst CLK $leaf SE $scan_enable QN $net
  lappend threshold $inst
  lappend threshold_n $net
}

# ---------------------------------------------------------------------------
# Next state
# ---------------------------------------------------------------------------
# The form of the timeout bits: D = (data or not write) and (stored or
# write) and not reset, with the same write enable and reset nets.
set model      [find_inst {timeout[0]_reg}]
set model_next [net_driver [pin_net $model D]]
set model_cell [$model_next getInst]
if {![string match OA211* [[$model_cell getMaster] getName]]} {
  error "timeout\[0\]_reg/D is driven by [[$model_cell getMaster] getName], not the OA211 form"
}
set write_n [pin_net $model_cell A2]
set reset_n [pin_net $model_cell C]
set model_data [[net_driver [unbuffered [pin_net $model_cell A1]]] getInst]
if {![regexp {^INV} [[$model_data getMaster] getName]] ||
    [unbuffered [pin_net $model_data A]] ne [pin_net [find_inst {cfg_data[0]_reg}] QN]} {
  error "timeout\[0\] does not take cfg_data\[0\] through an inverter"
}
set keep_model [[net_driver [unbuffered [pin_net $model_cell B]]] getInst]
if {[unbuffered [pin_net $keep_model B]] ne [unbuffered $write_n]} {
  error "the hold term of timeout\[0\] does not take the write enable"
}

set write_data {}
for {set bit 0} {$bit < 8} {incr bit} {
  set inst    [lindex $threshold $bit]
  set field   [find_inst "cfg_data\[[expr {24 + $bit}]\]_reg"]
  set data    [new_net "revb_write_data\[$bit\]"]
  set keep    [new_net "revb_threshold_keep\[$bit\]"]
  set next    [new_net "revb_threshold_next\[$bit\]"]
  set invert  [spare_or_new control invx1 INVx1_ASAP7_75t_L revb_write_data_${bit}_gate $inst]
  wire $invert A [pin_net $field QN] Y $data
  set hold    [spare_or_new control nand2x1 NAND2x1_ASAP7_75t_L revb_threshold_keep_${bit}_gate $inst]
  wire $hold A [lindex $threshold_n $bit] B $write_n Y $keep
  set load    [add_cell [[$model_cell getMaster] getName] revb_threshold_next_${bit}_gate $inst]
  wire $load A1 $data A2 $write_n B $keep C $reset_n Y $next
  wire $inst D $next
  lappend write_data $data
}

# ---------------------------------------------------------------------------
# Zero test and gated threshold
# ---------------------------------------------------------------------------
# Static terms, from the spares beside the loop: th != 0, and for bits 1
# to 7 the inverted threshold bit gated by it.
set restart_flop [find_inst u_ctx_path.p5_restart_reg]
set pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  set net  [new_net "revb_threshold_pair\[$pair\]"]
  set inst [spare_or_new loop nand2x1 NAND2x1_ASAP7_75t_L revb_threshold_pair_${pair}_gate $restart_flop]
  wire $inst A [lindex $threshold_n [expr {2 * $pair}]] B [lindex $threshold_n [expr {2 * $pair + 1}]] Y $net
  lappend pairs $net
}
set halves {}
for {set half 0} {$half < 2} {incr half} {
  set net  [new_net "revb_threshold_zero_half\[$half\]"]
  set inst [spare_or_new loop nor2x1 NOR2x1_ASAP7_75t_L revb_threshold_zero_half_${half}_gate $restart_flop]
  wire $inst A [lindex $pairs [expr {2 * $half}]] B [lindex $pairs [expr {2 * $half + 1}]] Y $net
  lappend halves $net
}
set threshold_set [new_net revb_threshold_set]
set inst [spare_or_new loop nand2x1 NAND2x1_ASAP7_75t_L revb_threshold_set_gate $restart_flop]
wire $inst A [lindex $halves 0] B [lindex $halves 1] Y $threshold_set
set threshold_zero [new_net revb_threshold_zero]
set inst [spare_or_new loop invx1 INVx1_ASAP7_75t_L revb_threshold_zero_gate $restart_flop]
wire $inst A $threshold_set Y $threshold_zero

set gated {""}
for {set bit 1} {$bit < 8} {incr bit} {
  set value [new_net "revb_threshold_loop\[$bit\]"]
  set inst  [spare_or_new loop invx1 INVx1_ASAP7_75t_L revb_threshold_loop_${bit}_gate $restart_flop]
  wire $inst A [lindex $threshold_n $bit] Y $value
  set net   [new_net "revb_threshold_gated_n\[$bit\]"]
  set inst  [spare_or_new loop nor2x1 NOR2x1_ASAP7_75t_L revb_threshold_gated_${bit}_gate $restart_flop]
  wire $inst A $threshold_zero B $value Y $net
  lappend gated $net
}

# ---------------------------------------------------------------------------
# Comparison and restart select
# ---------------------------------------------------------------------------
# gap[11:4] >= th as a carry-lookahead tree on the gap and the inverted
# threshold. The zero test enters every generate term and the restart
# select enters that of bit 7, so that the gap passes four gates. These
# cells are new and in the fast flavour, because the gap reaches the P5
# registers with 47 to 66 ps to spare at SS (run a1).
set restart_net    [pin_net $restart_flop D]
set restart_driver [net_driver $restart_net]
set restart_loads  {}
foreach iterm [$restart_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend restart_loads $iterm
  }
}

foreach inst [$block getInsts] {
  if {[string match *p5_restart_reg* [$inst getName]] && $inst ne $restart_flop} {
    error "[$inst getName] may be a copy of the restart register"
  }
}

set gap_drivers {}
set generate_n  {}
set propagate_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  set gap_net [pin_net [find_inst "u_ctx_path.p5_gap\[[expr {4 + $bit}]\]_reg"] D]
  set anchor  [[net_driver $gap_net] getInst]
  set tn      [lindex $threshold_n $bit]
  set net     [new_net "revb_generate_n\[$bit\]"]
  if {$bit == 0} {
    set inst [add_cell OAI21x1_ASAP7_75t_$fast revb_generate_${bit}_gate $anchor]
    wire $inst A1 $gap_net A2 $tn B $threshold_set Y $net
  } elseif {$bit == 7} {
    set inst [add_cell AOI21x1_ASAP7_75t_$fast revb_generate_${bit}_gate $anchor]
    wire $inst A1 $gap_net A2 [lindex $gated $bit] B $restart_net Y $net
  } else {
    set inst [add_cell NAND2x1_ASAP7_75t_$fast revb_generate_${bit}_gate $anchor]
    wire $inst A $gap_net B [lindex $gated $bit] Y $net
  }
  lappend generate_n $net
  if {$bit == 0} {
    lappend propagate_n ""
  } else {
    set net  [new_net "revb_propagate_n\[$bit\]"]
    set inst [add_cell NOR2x1_ASAP7_75t_$fast revb_propagate_${bit}_gate $anchor]
    wire $inst A $gap_net B $tn Y $net
    lappend propagate_n $net
  }
  lappend gap_drivers $anchor
}

proc group {high low name} {
  set anchors [list [lindex $::gap_drivers $high] [lindex $::gap_drivers $low]]
  set generate [new_net revb_generate_$name]
  set inst [add_cell OAI21x1_ASAP7_75t_$::fast revb_generate_${name}_gate $anchors]
  wire $inst A1 [lindex $::propagate_n $high] A2 [lindex $::generate_n $low] B [lindex $::generate_n $high] Y $generate
  if {$low == 0} {
    return [list $generate ""]
  }
  set propagate [new_net revb_propagate_$name]
  set inst [add_cell NOR2x1_ASAP7_75t_$::fast revb_propagate_${name}_gate $anchors]
  wire $inst A [lindex $::propagate_n $high] B [lindex $::propagate_n $low] Y $propagate
  return [list $generate $propagate]
}
lassign [group 1 0 10] generate_10
lassign [group 3 2 32] generate_32 propagate_32
lassign [group 5 4 54] generate_54 propagate_54
lassign [group 7 6 76] generate_76 propagate_76

proc driver_of {args} {
  return [lmap net $args { [net_driver $net] getInst }]
}
set generate_30_n [new_net revb_generate_30_n]
set inst [add_cell AOI21x1_ASAP7_75t_$fast revb_generate_30_gate [list {*}[driver_of $generate_32 $generate_10] $restart_flop]]
wire $inst A1 $propagate_32 A2 $generate_10 B $generate_32 Y $generate_30_n
set generate_74_n [new_net revb_generate_74_n]
set inst [add_cell AOI21x1_ASAP7_75t_$fast revb_generate_74_gate [list {*}[driver_of $generate_76 $generate_54] $restart_flop]]
wire $inst A1 $propagate_76 A2 $generate_54 B $generate_76 Y $generate_74_n
set propagate_74_n [new_net revb_propagate_74_n]
set inst [add_cell NAND2x1_ASAP7_75t_$fast revb_propagate_74_gate [list {*}[driver_of $propagate_76 $propagate_54] $restart_flop]]
wire $inst A $propagate_76 B $propagate_54 Y $propagate_74_n

# Every load of the old select moves to the new one.
set restart_new [new_net revb_restart]
foreach iterm $restart_loads {
  $iterm disconnect
  $iterm connect $restart_new
}
set inst [add_cell OAI21x1_ASAP7_75t_$fast revb_restart_gate $restart_flop]
wire $inst A1 $propagate_74_n A2 $generate_30_n B $generate_74_n Y $restart_new
note "Restart select [$restart_net getName] from [[$restart_driver getInst] getName]: [llength $restart_loads] loads moved behind revb_restart"

# ---------------------------------------------------------------------------
# Read data bits 31:24
# ---------------------------------------------------------------------------
# Revision A forms request.cfg_data[31:24] at the D pins of request[31:24]_reg
# and gives 0 there for the control address. Revision B adds, for a config
# op at the control address, the written bits on a write and th on a read.
# The select is the control write enable without its valid and write terms.

set write_flop   [find_inst cfg_write_reg]
set write_bit_n  [pin_net $write_flop QN]
set valid_n      [pin_net [find_inst u_ctx_path.p5_valid_reg] QN]
set write_enable [[net_driver [unbuffered $write_n]] getInst]
set terms {}
foreach iterm [$write_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend terms [unbuffered [$iterm getNet]]
  }
}
set control_n [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $terms $write_bit_n] $valid_n]
if {[llength $terms] != 3 || [llength $control_n] != 1} {
  error "the write enable [$write_enable getName] is not the OR of write, valid and address terms"
}
set control_n [lindex $control_n 0]
set write_bit ""
foreach iterm [$write_bit_n getITerms] {
  if {[$iterm isInputSignal] && [regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
    set write_bit [pin_net [$iterm getInst] Y]
  }
}
if {$write_bit eq ""} {
  set write_bit [new_net revb_write_bit]
  set inst [add_cell INVx1_ASAP7_75t_L revb_write_bit_gate $write_flop]
  wire $inst A $write_bit_n Y $write_bit
}
set read_written [new_net revb_read_written]
set inst [spare_or_new control nor2x1 NOR2x1_ASAP7_75t_L revb_read_written_gate $write_flop]
wire $inst A $control_n B $write_bit_n Y $read_written
set read_stored [new_net revb_read_stored]
set inst [spare_or_new control nor2x1 NOR2x1_ASAP7_75t_L revb_read_stored_gate $write_flop]
wire $inst A $control_n B $write_bit Y $read_stored

for {set bit 0} {$bit < 8} {incr bit} {
  set request [find_inst "request\[[expr {24 + $bit}]\]_reg"]
  set old     [pin_net $request D]
  set value   [new_net "revb_threshold\[$bit\]"]
  set inst    [add_cell INVx1_ASAP7_75t_L revb_threshold_${bit}_gate $request]
  wire $inst A [lindex $threshold_n $bit] Y $value
  set data    [new_net "revb_read_data\[$bit\]"]
  set inst    [add_cell AO221x1_ASAP7_75t_L revb_read_data_${bit}_gate $request]
  wire $inst A1 $read_written A2 [lindex $write_data $bit] B1 $read_stored B2 $value C $old Y $data
  wire $request D $data
}

# ---------------------------------------------------------------------------
# Scan chain
# ---------------------------------------------------------------------------
# The new flops follow the tick shift's last bit in the order of their bits.
# The link that left it, hold buffers and all, leaves the last new flop.
lassign [scan_successor [pin_net $anchor_flop QN]] successor link
if {[string match *dbITerm $link] && [is_link_buffer [$link getInst]]} {
  set buffer [$link getInst]
  if {[llength [[pin_net $buffer Y] getITerms]] != 2} {
    error "the scan link buffer [$buffer getName] also drives logic"
  }
}
set previous [pin_net $anchor_flop QN]
foreach inst $threshold net $threshold_n {
  wire $inst SI $previous
  set previous $net
}
$link disconnect
$link connect $previous

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
# Only new cells move. Spares in use stay where they stand.
global_connect

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# ---------------------------------------------------------------------------
# Timing estimate and repair of the new logic
# ---------------------------------------------------------------------------
# Old nets, and old cells that no new net reaches, are dont_touch while the
# repair runs, so that only the new logic is buffered or sized. The old
# cells on new nets are flops, spares and a scan hold buffer, which must
# come out of the repair as they went in.
estimate_parasitics -placement
set estimated [report_watched "Setup slack at SS after the edit, placement estimate"]

# The gap inputs have the same wiring before and after the edit but for
# the new loads, so their step from the estimate to extraction sets the
# margin of the repair.
set estimate_step 0.0
foreach {name slack} $estimated {name_before slack_before} $extracted {
  if {[string match p5_gap* $name]} {
    set estimate_step [expr {max($estimate_step, $slack - $slack_before)}]
  }
}
note [format "Placement estimate above extraction on the gap inputs: up to %.1f ps" $estimate_step]

proc new_endpoint_slack {} {
  set worst [pin_slack u_ctx_path.p5_restart_reg/D]
  for {set bit 0} {$bit < 8} {incr bit} {
    set worst [expr {min($worst, [pin_slack [format $::threshold_register $bit]/D])}]
  }
  for {set bit 24} {$bit < 32} {incr bit} {
    set worst [expr {min($worst, [pin_slack "request\[$bit\]_reg/D"])}]
  }
  return $worst
}

proc repair_new_logic {} {
  set reached [dict create]
  foreach net $::created {
    foreach iterm [$net getITerms] {
      dict set reached [[$iterm getInst] getName] 1
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::added && ![dict exists $reached [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {$net ni $::created && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [llength [$::block getInsts]]
  repair_design -slew_margin $::design_margin -cap_margin $::design_margin
  if {[new_endpoint_slack] < $::estimate_step} {
    repair_timing -setup -setup_margin $::estimate_step -skip_gate_cloning -skip_pin_swap
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name]} {
      if {[lindex [dict get $::start_places $name] 2] ne [[$inst getMaster] getName]} {
        error "the repair changed the old cell $name"
      }
    } elseif {$inst ni $::added && ![is_fill $inst]} {
      lappend ::added $inst
    }
  }
  return [expr {[llength [$::block getInsts]] - $before}]
}
set repaired [repair_new_logic]
global_connect
legalize
estimate_parasitics -placement
report_watched "Setup slack at SS after repair of the new logic ($repaired cells added), placement estimate"

# The chain of the anchor flop grows by the new flops, the others stay.
set chains_after [trace_chains]
set anchor_name  [$anchor_flop getName]
set new_names    [lmap inst $threshold { $inst getName }]
set channel [open $chains w]
for {set chain 0} {$chain < [llength $chains_after]} {incr chain} {
  set before [lindex $chains_before $chain]
  set after  [lindex $chains_after $chain]
  set position [lsearch -exact $before $anchor_name]
  if {$position >= 0} {
    set before [linsert $before [expr {$position + 1}] {*}$new_names]
    note "Scan chain $chain grows from [expr {[llength $before] - 8}] to [llength $after] flops"
  }
  if {$after ne $before} {
    error "scan chain $chain is not the start chain with the new flops behind $anchor_name"
  }
  puts $channel "chain $chain [llength $after]"
  foreach name $after {
    puts $channel "  $name"
  }
}
close $channel

# ---------------------------------------------------------------------------
# Wiring of changed nets
# ---------------------------------------------------------------------------
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] place orient
    if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name  [$net getName]
  set stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$stale} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $moved} {
        set stale 1
        break
      }
    }
  }
  if {!$stale} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Pins that moved to another net, for the routing's halo.
eco_note_moved_pins $pins_before
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_revb_congestion.rpt

# ---------------------------------------------------------------------------
# Fill and routing
# ---------------------------------------------------------------------------
# A whole detailed routing of this block peaked at 34.4 GB (run a3) and the
# incremental one at 37.1 GB (run a7), so it waits for that room beside
# other runs.
set memory_needed [expr {[info exists ::env(ROUTE_MEMORY_GB)] ? $::env(ROUTE_MEMORY_GB) : 36}]
while {1} {
  regexp {Mem:\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\d+)} [exec free -g] -> available
  if {$available >= $memory_needed} {
    break
  }
  puts "[clock format [clock seconds] -format %H:%M] $available GB available, waiting for $memory_needed"
  after 120000
}
set changed_cells [concat [lmap inst $added { $inst getName }] $moved [lmap inst $spares { $inst getName }]]
set routed [eco_route $report_dir/5_3_eco_revb_drc.rpt $report_dir/5_3_eco_revb_antennas.rpt $changed_cells]
set route_time [dict get $routed seconds]
set violations [dict get $routed violations]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set cell_limit 300
set counted [expr {[llength $added] + [llength $moved]}]
note "Cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "  %-36s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
note "Spare cells used: [llength $spares], $ties tie cells removed"
foreach inst $spares {
  lassign [$inst getLocation] x y
  note [format "  %-36s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
note "Cells moved: [llength $moved] [join $moved]"
note "Cells added and moved: $counted of $cell_limit"
note "Nets changed: [llength [lsort -unique $rerouted]]; [dict get $routed near] nets beside changed cells routed again"
note "Routing: [dict get $routed kept] nets kept their wiring, [dict get $routed routed] routed; router [dict get $routed router] markers[expr {[dict get $routed fallback] ? "; every net routed again after the routing beside kept wiring" : ""}]"
note "Detailed routing: $route_time s, $violations violations"
note "Stage time [expr {[clock seconds] - $stage_start}] s"

set channel [open $summary w]
puts $channel [join $lines \n]
close $channel

if {$violations} {
  write_db $build_dir/5_2_route_violations.odb
  error "$violations routing violations remain after the ECO"
}
if {$counted > $cell_limit} {
  error "$counted cells added or moved, more than $cell_limit"
}
write_db $build_dir/5_2_route.odb
