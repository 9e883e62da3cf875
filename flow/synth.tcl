# ===========================================================================
# synth.tcl : Yosys synthesis of greenbrier, from the elaborated RTL
# ===========================================================================
yosys -import
source [file join [file dirname [info script]] config.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Kit cells and macros as black boxes
# ---------------------------------------------------------------------------
foreach lib [concat $liberty_files [list $macro_liberty]] {
  read_liberty -lib -overwrite $lib
}

# ---------------------------------------------------------------------------
# RTL, as elaborated by flow/synth_read.tcl
# ---------------------------------------------------------------------------
# Elaboration runs in a process of its own and hands over RTLIL: in one
# session with the rest, the same RTL gave another netlist each run (run
# r2's record). flow/synth.sh runs this script in a fixed folder and
# environment and pins Yosys's own thread pool to one thread
# (YOSYS_MAX_THREADS=1), whose passes otherwise vary run to run.
read_rtlil $build_dir/1_0_rtl.il
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
# The kit's adder map is left out: with its FAx1 and HAxp5 cells the placed
# design came out 280 ps slower. Adders and comparators take Kogge-Stone
# carry trees, because the default ripple chains set the P5 loop.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Each flop takes the name of the register bit that it holds, so that
# equivalence and the SDC can find it.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ---------------------------------------------------------------------------
# Flops and logic mapping
# ---------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel

setundef -zero
abc -D $clock_period -constr $constraint_file -script $flow_home/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args

# ---------------------------------------------------------------------------
# Clean-up and ties
# ---------------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$liberty_args -liberty $macro_liberty

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
