# ===========================================================================
# synth_read.tcl : elaboration of the greenbrier RTL for synthesis
# ===========================================================================
# Writes the elaborated design as RTLIL for flow/synth.tcl, which runs in a
# second process (see there).
yosys -import
source [file join [file dirname [info script]] config.tcl]

file mkdir $build_dir

foreach lib [concat $liberty_files [list $macro_liberty]] {
  read_liberty -lib -overwrite $lib
}

set rtl_files [lmap file $::env(RTL_FILES) { file join $root_dir $file }]
read_slang -D SYNTHESIS --top $design --threads $thread_count \
  --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

write_rtlil $build_dir/1_0_rtl.il
