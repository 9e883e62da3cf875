# ===========================================================================
# config.tcl : settings of the greenbrier flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------
set design               greenbrier
set flow_dir             [file normalize [file dirname [info script]]]
set root_dir             [file dirname $flow_dir]
set flow_home            [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir         $flow_home/platforms/asap7
set lib_dir              $platform_dir/lib/NLDM
set lef_dir              $platform_dir/lef
set build_dir            [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root_dir/build/greenbrier"}]]
set thread_count         [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set sdc_func             $root_dir/constraints/greenbrier_func.sdc
set sdc_shift            $root_dir/constraints/greenbrier_shift.sdc

# LVT is the base flavour and gives flops, ties and buffers. SLVT serves
# only where timing needs it.
set flavours             {L SL}
set corner               SS

set liberty_files {}
foreach flavour $flavours {
  set vt ${flavour}VT
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
set flop_liberty         $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
set macro_name           fakeregfile_128x64
set macro_liberty        $lib_dir/$macro_name.lib
set macro_lef            $lef_dir/$macro_name.lef
set tech_lef             $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs            [lmap flavour $flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

# DFFHQx4 has no scan twin, so flops map to DFFHQN. Scan flops and clock
# gates enter only by the scan swap and the RTL.
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* SDFH* ICG*}

set tie_high             {TIEHIx1_ASAP7_75t_L H}
set tie_low              {TIELOx1_ASAP7_75t_L L}
set buffer_cell          {BUFx2_ASAP7_75t_L A Y}
set port_buffer          BUFx4_ASAP7_75t_L
set slvt_share_max       32.0

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set clock_period         1111
set abc_driver           BUFx2_ASAP7_75t_L
set abc_load             3.898

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set site                 asap7sc7p5t
set row_height           0.270
set site_width           0.054
set core_margin          2.16

# A utilization (CORE_UTILIZATION, in %) sizes a 1.5:1 core from the
# netlist, the scan flops and the macros, for trials. Left empty, the stage
# keeps the fixed outline of floorplan.tcl.
set core_utilization     [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) : ""}]
set core_aspect          1.5

set macro_halo           2.0
set pair_channel         12.0
set pair_gap             [expr {2 * $macro_halo}]
set context_centre       0.5
set tag_pattern          *u_tags_*
set context_pattern      *g_bank*
set tag_count            2
set context_count        12
set north_orients        {MY R0}
set south_orients        {R180 MX}

# Pin sides, each as an edge and the span along it in fractions of the edge.
# The report pins take the stretch of the north edge east of the context
# macros (x above 162 um), so that their port buffers and gates stand
# beneath them, within the report port's 610 ps output delay.
set pin_groups {
  desc      west   {0.00 0.66}  {desc_*}
  verdict   east   {0.35 0.65}  {verdict_*}
  report    north  {0.72 1.00}  {rpt_*}
  tod       south  {0.00 0.20}  {clk_tod rst_tod_n tod_time*}
  core      south  {0.47 0.53}  {clk_core rst_core_n}
  scan      south  {0.80 1.00}  {scan_*}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance         25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set supply_pin_layer     M9
set rail_width           0.018
set rail_pitch           0.540
# Straps as width, spacing, pitch and offset in um. The block is fed only
# where M9 crosses its north and south edges, so the supply current runs
# the height of the core in M9, which has twice the straps of M8.
set strap_m5             {0.120 0.072  5.40 1.50}
set strap_m6             {0.288 0.096  5.40 2.00}
set strap_m7             {0.544 0.128 10.80 3.00}
set strap_m8             {1.600 0.800 10.80 5.40}
set strap_m9             {1.600 1.100  5.40 1.35}
set macro_strap_m5       {0.120 0.072  2.16 0.60}

# Above M6 the default via arrays break the deck's cut spacing.
set cut_pitch_m6_m7      0.078
set cut_pitch_m7_m8      0.078
set cut_pitch_m8_m9      0.114

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# The values are the extraction rules'.
set layer_resistance {
  M8 8.4e-3
  M9 8.9e-3
}

# ---------------------------------------------------------------------------
# Placement and scan
# ---------------------------------------------------------------------------
set place_density        0.62
set utilization_max      65.0
set place_padding        1
set scan_chains_core     8
set scan_chain_tod       8
set scan_band            5.0
set sync_first_stage     *.stage1_reg

# The core reset synchronizer's second stage roots the reset tree of every
# clk_core register and, through the reset, gates desc_tready, verdict_valid
# and the report port (rpt_tvalid, rpt_tdata), whose 610 ps output delay
# leaves the least time. Both stages stand fixed at this point of the core,
# in fractions of its width and height, placed before global placement:
# at the centre the tree reaches every register and the reset reaches the
# report gates in the north-east within that budget.
set core_reset_cells     {u_core_reset.u_sync.stage1_reg u_core_reset.reset_n_sync_reg}
set core_reset_point     {0.50 0.50}

# ---------------------------------------------------------------------------
# Repair margins, in ps
# ---------------------------------------------------------------------------
# Setup: the step from global-route estimates to extracted timing (run a1:
# -0.2 ps at global route, -7.3 ps extracted), with room to spare. Hold: the
# same step at FF (run a1: +5 ps repaired, -6.2 ps extracted).
set setup_margin         20
set hold_margin          15

# The context bits that the restart select drives (jitter, burst/gap and
# playout fields). Revision B adds a term to that select by ECO and needs
# 50 ps of setup slack on them at SS after routing, so every repair works
# to the restart margin there, the step to extraction included.
set restart_bits         {3 4 6}
for {set bit 81} {$bit <= 187} {incr bit} {
  lappend restart_bits $bit
}
set restart_register     {u_ctx_path.ctx_out[%d]_reg}
set restart_needed       50
set restart_margin       60

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set min_routing_layer    M2
set max_routing_layer    M7
set min_clock_layer      M4

# Global-route capacity held back on each signal layer
set layer_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.20
  M6 0.20
  M7 0.20
}

# Margin of slew and capacitance repair after global route, in percent
set design_margin        15
set top_supply_layer     M9

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Clusters as the pattern of the registers that they sit beside, then each
# cell type with its count. Spare flip-flops would stop the tree builder.
set spare_clusters {
  loop     u_ctx_path.ctx_out*_reg   {NAND2x1 8 NOR2x1 8 INVx1 8 XOR2x1 8 AOI21x1 8 OAI21x1 8}
  control  u_config.control_value*  {NAND2x1 4 NOR2x1 4 INVx1 4 AO22x1 4}
}
set spare_spread         6.0
