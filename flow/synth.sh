#!/bin/sh
# ===========================================================================
# synth.sh : flow/synth.tcl in a fixed folder and a fixed environment
# ===========================================================================
# Usage: flow/synth.sh BUILD_DIR (from the checkout's root)
#
# Yosys's mapped netlist depended on the checkout's path: two clones whose
# paths differed in length gave two netlists from byte-equal RTLIL (insbuf
# buffers on other wires of the scorer's carry trees), and with them two
# layouts. The process's own allocations (its environment, working folder
# and the paths in its Tcl variables) take other sizes there. This script
# runs the process in a temporary folder of fixed length under /tmp, with
# relative paths and only the variables that the script reads, and copies
# the results back.
set -eu
build=$1
yosys=$(command -v "${YOSYS:-yosys}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d /tmp/greenbrier-synth.XXXXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/flow" "$work/build/reports"
cp flow/synth.tcl flow/config.tcl "$work/flow/"
cp "$build/1_0_rtl.il" "$work/build/"
mkdir -p "$build/logs" "$build/reports"
status=0
(cd "$work" && env -i YOSYS_MAX_THREADS=1 FLOW_THREADS=4 FLOW_HOME="$flow_home" FLOW_BUILD=build \
  "$yosys" -q -c flow/synth.tcl -l build/1_synth.log) || status=$?
cp "$work/build/1_synth.log" "$build/logs/1_synth.log"
[ "$status" -eq 0 ] || exit "$status"
cp "$work/build/1_synth.v" "$work/build/abc.constr" "$build/"
cp "$work/build/reports/"* "$build/reports/"
