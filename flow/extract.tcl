# ===========================================================================
# extract.tcl : routed parasitics extracted as sign-off does
# ===========================================================================
source [file join [file dirname [info script]] config.tcl]

# ---------------------------------------------------------------------------
# Cut resistance, in ohm
# ---------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance. These are the
# values of the platform's setRC.tcl, which are in kohm there and which
# set_layer_rc scales by the session's resistance unit. They are set on the
# technology directly, so the Liberty read order cannot change them. V9
# takes the V8 value, as in sign-off.
set cut_resistance {
  V1  17.2
  V2  17.2
  V3  17.2
  V4  11.8
  V5  11.8
  V6   8.2
  V7   8.2
  V8   6.3
  V9   6.3
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# extract_parasitics leaves the timer without wire parasitics until the
# SPEF is read back. ASAP7 has one set of extraction rules, so one SPEF
# serves every corner.
proc extract_routed {spef {corners {}}} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistance {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "the technology has no cut layer $layer"
    }
    $cut setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  return [read_routed_spef $spef $corners]
}

# Where port slack counts, the SDC is read after the SPEF, because it takes
# its port budgets from the clock arrival in hand (run a1, hold at SS:
# -1.0 ps in this order, +4.4 ps with the SDC first). The SPEF is then read
# once more, because a set_load reaches a net that the timer has already
# reduced only on a new read.
proc read_routed_spef {spef {corners {}}} {
  if {![file exists $spef]} {
    error "$spef is missing"
  }
  if {![llength $corners]} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return [check_spef_annotation]
}

# A SPEF of another database leaves most drivers bare, so more than one in
# ten is taken as a failed read. Nets without wires stay bare (run a1: 3,641
# drivers).
proc check_spef_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
    error "report_parasitic_annotation not understood: $text"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$bare > $nets / 10} {
    error "$bare drivers of $nets nets carry no parasitics"
  }
  return $bare
}

# Signal nets of two pins or more that have no wiring, which extraction
# would pass over. The stages that extract a routed database stop on any
# (run rb2: the timing ECO's repair_timing left 29 nets without wiring, and
# the final stage extracted and timed them on no wire).
proc unwired_nets {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}
