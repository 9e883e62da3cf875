#!/usr/bin/env bash
# ===========================================================================
# equiv_points.sh : next-state equivalence of registers, two netlists
# ===========================================================================
# Usage: equiv_points.sh GOLD_NETLIST GATE_NETLIST OUT_DIR --signoff SIGNOFF_DIR
#        equiv_points.sh GOLD_NETLIST GATE_NETLIST OUT_DIR --registers REGISTER...
# With --signoff the registers are those that the sign-off run in
# SIGNOFF_DIR left undecided in its equiv check (its report.json and
# equiv/points.txt, read by scripts/equiv_report.py). That report must be
# there, must be of these two netlists (its hashes of GOLD_NETLIST and of
# the database beside GATE_NETLIST) and must list nothing but undecided
# registers; otherwise the check fails. --registers takes a typed list and
# serves only the damaged-input target.
# For each register, the function at its flop's D pin in GATE_NETLIST
# must equal the one in GOLD_NETLIST. Both netlists are read with the cell
# models of scripts/sim_cells.py, flattened, and every flop is cut: its QN
# becomes an input named after the register, so both cones must start at
# registers of the same names and polarity, and at the same ports. The
# cones' miter goes to ABC's SAT solver with a budget of 5,000,000
# conflicts a point: UNSAT for every output proves the registers equal.
# Any other answer (a counterexample, an undecided point, a missing
# register, cones that start at different registers) fails.
#
# With EQUIV_SWAP=1 the gate's first two registers change places, a damaged
# input on which the check must fail (make equiv_points_bad).
set -u

fail() {
  echo "FAIL equiv_points: $*"
  exit 1
}

[ $# -ge 5 ] || fail "usage: equiv_points.sh GOLD GATE OUT_DIR --signoff SIGNOFF_DIR | --registers REGISTER..."
gold=$1
gate=$2
out=$3
mode=$4
shift 4
for file in "$gold" "$gate"; do
  [ -f "$file" ] || fail "netlist $file is missing"
done
rm -rf "$out"
mkdir -p "$out"
case $mode in
  --signoff)
    [ $# -eq 1 ] || fail "--signoff takes one folder"
    if ! python3 scripts/equiv_report.py "$1" "$gold" "${gate%.v}.odb" "$out/registers.txt" > "$out/report.log" 2>&1; then
      grep -m 1 -E '^FAIL equiv_points: ' "$out/report.log" || echo "FAIL equiv_points: equiv_report.py stopped (see $out/report.log)"
      exit 1
    fi
    mapfile -t registers < "$out/registers.txt"
    if [ ${#registers[@]} -eq 0 ]; then
      echo "PASS equiv_points: sign-off's equiv in $1 left no register undecided, so nothing stands open"
      exit 0
    fi
    source_text="undecided by sign-off in $1"
    ;;
  --registers)
    registers=("$@")
    source_text="typed"
    ;;
  *)
    fail "unknown option $mode"
    ;;
esac
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
command -v yosys > /dev/null || fail "yosys is not installed"
command -v yosys-abc > /dev/null || fail "yosys-abc is not installed"
python3 scripts/sim_cells.py "$kit_models" "$out/cells.v" "$gold" "$gate" > "$out/cells.log" 2>&1 ||
  fail "$(tail -n 1 "$out/cells.log")"

# The D wires of the named registers, in the gate possibly swapped.
gate_registers=("${registers[@]}")
if [ "${EQUIV_SWAP:-0}" = 1 ]; then
  [ ${#registers[@]} -ge 2 ] || fail "EQUIV_SWAP needs two registers"
  gate_registers[0]=${registers[1]}
  gate_registers[1]=${registers[0]}
fi

# One Yosys session a netlist: every flop cut (scripts/cut_registers.py),
# then only the cone of the points kept, its unused inputs dropped.
cone() {
  local name=$1 netlist=$2
  shift 2
  python3 scripts/cut_registers.py "$netlist" "$out/${name}_cut.v" "$@" > "$out/${name}_cut.log" 2>&1 ||
    fail "$(tail -n 1 "$out/${name}_cut.log")"
  cat > "$out/$name.ys" <<EOF
read_verilog -sv $out/cells.v
read_verilog -sv rtl/macro/fakeregfile_128x64.sv
read_verilog $out/${name}_cut.v
hierarchy -top greenbrier
proc
flatten
select -assert-count $# greenbrier/o:point_*
select -set keep greenbrier/o:point_* %ci*
delete greenbrier/* @keep %d
opt_clean -purge
select -assert-none greenbrier/t:\$dff greenbrier/t:\$dlatch greenbrier/t:\$adff
techmap
opt_clean -purge
write_blif $out/$name.blif
stat
EOF
  yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1 ||
    fail "yosys could not cut the cone of $netlist (see $out/$name.log)"
}

cone gold "$gold" "${registers[@]}" || exit 1
cone gate "$gate" "${gate_registers[@]}" || exit 1

# Both cones must start at the same registers and ports.
inputs() {
  awk '/^\.inputs/ { collect = 1 } collect { for (i = 1; i <= NF; i++) if ($i != ".inputs" && $i != "\\") print $i }
       collect && !/\\$/ { collect = 0 }' "$1" | sort
}
inputs "$out/gold.blif" > "$out/gold_inputs.txt"
inputs "$out/gate.blif" > "$out/gate_inputs.txt"
[ -s "$out/gold_inputs.txt" ] || fail "the gold cone has no input"
if ! cmp -s "$out/gold_inputs.txt" "$out/gate_inputs.txt"; then
  fail "the cones start at different registers or ports: $(diff "$out/gold_inputs.txt" "$out/gate_inputs.txt" | grep -c '^[<>]') differ (see $out)"
fi

yosys-abc -c "cec -n -C 5000000 -v $out/gold.blif $out/gate.blif" > "$out/abc.log" 2>&1 ||
  fail "ABC stopped (see $out/abc.log)"
if grep -q "Networks are equivalent" "$out/abc.log"; then
  echo "PASS equiv_points: ${#registers[@]} registers ($source_text): next states proved equal over $(wc -l < "$out/gold_inputs.txt") cone inputs: ${registers[*]}"
  exit 0
fi
fail "not proved equal: $(grep -E -i 'equivalent|undecided|timeout|fail' "$out/abc.log" | head -n 2 | tr '\n' ' ')"
