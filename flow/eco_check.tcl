# ===========================================================================
# eco_check.tcl : the router's check over the tiles of an ECO's routed nets
# ===========================================================================
# Runs in a session of its own, started by eco_route.tcl, so that the check
# reads the database as written and not the router's copy of it. Writes
# {markers {net names} tiles} to ECO_CHECK_RESULT; a marker counts when it
# names a net listed in ECO_CHECK_NETS.
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

foreach name {ECO_CHECK_DB ECO_CHECK_NETS ECO_CHECK_REPORT ECO_CHECK_RESULT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ECO_CHECK_DB)
set channel [open $::env(ECO_CHECK_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set result [eco_check $::env(ECO_CHECK_REPORT) $names]
set channel [open $::env(ECO_CHECK_RESULT) w]
puts $channel [list {*}$result]
close $channel
puts "ECO check: [lindex $result 0] markers on [llength $names] routed nets in [lindex $result 2] tiles"
