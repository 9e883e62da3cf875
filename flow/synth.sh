#!/bin/sh
# ===========================================================================
# synth.sh : flow/synth.tcl in a fixed folder and a fixed environment
# ===========================================================================
# Usage: flow/synth.sh BUILD_DIR (from the checkout's root)
#
# The mapped netlist, down to which wires insbuf's buffers take, follows
# the Yosys process's own allocations, whose sizes include its environment,
# its working folder and the paths in its Tcl variables. So the process
# runs in a temporary folder of fixed length under /tmp, with relative
# paths and only the variables that flow/synth.tcl reads, and the results
# are copied back: the netlist then does not depend on where the checkout
# lies or on the caller's environment.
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
