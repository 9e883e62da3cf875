# ===========================================================================
# rvt.tcl : RVT views for the sessions from the timing ECO on
# ===========================================================================
# Synthesis and every stage up to routing map to LVT and SLVT only
# (config.tcl). The timing ECO may give a cell on a path that misses hold
# its RVT twin: the twins share footprint, pins and wiring, and RVT is the
# slower, so the swap needs no routing (run a6's one hold miss, -1.4 ps at
# SS on the input buffer of scan_in[2], has no SLVT cell on its path to
# slow down). Every session that reads a database of the ECO stage or later
# sources this file after config.tcl, so that its views and LEFs hold RVT,
# and after extract.tcl, which sources config.tcl again and so resets the
# lists (run a8's first final stage read no RVT view and left the RVT cell
# out of its netlist; the own scan-shift check failed on chain 2). The
# stages up to routing never source it, so their results stay as they
# were.
set rvt_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
set rvt_liberty_files [lmap lib [lsearch -all -inline $liberty_files *_LVT_*] {
  string map {_LVT_ _RVT_} $lib
}]

# The ECO stage reads a database without RVT cells: it sets
# rvt_after_database, and reads the RVT LEF and views once the database is
# in (read_rvt_views), since views read ahead of a library are not bound to
# its cells (a swap to such a cell crashed the session in swapMaster).
if {![info exists ::rvt_after_database] && ![info exists ::rvt_views]} {
  set ::rvt_views 1
  set liberty_files [concat $liberty_files $rvt_liberty_files]
  lappend cell_lefs $rvt_lef
}

proc read_rvt_views {} {
  if {[info exists ::rvt_views]} {
    error "RVT views were read ahead of the database"
  }
  set name [file rootname [file tail $::rvt_lef]]
  if {[[ord::get_db] findLib $name] eq "NULL"} {
    read_lef -library $::rvt_lef
  }
  dict for {corner code} $::timing_corners {
    foreach lib [string map [list _${::corner}_ _${code}_] $::rvt_liberty_files] {
      read_liberty -corner $corner $lib
    }
  }
  set ::rvt_views 1
  set ::liberty_files [concat $::liberty_files $::rvt_liberty_files]
  lappend ::cell_lefs $::rvt_lef
  if {[get_lib_cells -quiet */BUFx2_ASAP7_75t_R] eq "" || [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    error "the RVT library $::rvt_lef or its views gave no cells"
  }
}
