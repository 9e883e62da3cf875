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

# Names relative to the checkout: the source attributes, and with them the
# order in which later passes visit cells, then do not depend on where the
# checkout lies.
cd $root_dir
set rtl_files $::env(RTL_FILES)
read_slang -D SYNTHESIS --top $design --threads $thread_count \
  --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

write_rtlil $build_dir/1_0_rtl.il
