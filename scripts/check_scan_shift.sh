#!/usr/bin/env bash
# Scan shift check (check_scan_shift.sh [--ignore-order] NETLIST CHAINS_FILE OUTDIR)

set -u -o pipefail

fail() {
  echo "FAIL $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
bench=$here/scan_shift

ignore_order=""
if [ "${1:-}" = "--ignore-order" ]; then
  ignore_order=--ignore-order
  shift
fi
[ $# -eq 3 ] || fail "usage: $0 [--ignore-order] NETLIST CHAINS_FILE OUTDIR"
netlist=$1
chains=$2
outdir=$3

# Check tools and inputs
for tool in python3 yosys verilator make c++ timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=("$root"/tb/models/RM_IHPSG13_*.sv)
for file in "$netlist" "$chains" "$liberty" "${memories[@]}" "$root/tb/models/wfcc_tb_faults.sv" \
            "$bench/trace_chains.py" "$bench/scan_shift_tb.sv" "$bench/sg13g2_slgcp_1.v"; do
  [ -s "$file" ] || fail "missing file $file"
done
mkdir -p "$outdir" || fail "cannot make $outdir"
outdir=$(cd "$outdir" && pwd)
rm -f "$outdir/scan_chains.svh" "$outdir/sim.log"
status=0

# Trace every chain on the netlist
echo "scan shift: tracing chains in $netlist"
timeout 600 python3 "$bench/trace_chains.py" $ignore_order "$netlist" "$chains" "$outdir/scan_chains.svh" \
  | tee "$outdir/trace.log"
result=${PIPESTATUS[0]}
case $result in
  0) ;;
  124) fail "chain trace timed out" ;;
  *) echo "FAIL chain trace exited with $result"; status=1 ;;
esac
[ -s "$outdir/scan_chains.svh" ] || fail "chain trace wrote no chain list"

# Write functional cell models from the kit's Liberty
# The Liberty gives the clock gates no function, so sg13g2_slgcp_1 comes from its own model file.
echo "scan shift: writing cell models from $(basename "$liberty")"
timeout 600 yosys -q -l "$outdir/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $outdir/cells.v" \
  || fail "yosys could not write the cell models, see $outdir/cells.log"

# Compile the netlist and testbench
echo "scan shift: compiling with Verilator, log in $outdir/build.log"
start=$SECONDS
timeout 1800 verilator --binary --timing -j 4 --build-jobs 4 --top-module scan_shift_tb \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -I"$outdir" --Mdir "$outdir/obj" \
  "$root/tb/models/wfcc_tb_faults.sv" "${memories[@]}" \
  "$outdir/cells.v" "$bench/sg13g2_slgcp_1.v" "$netlist" "$bench/scan_shift_tb.sv" \
  > "$outdir/build.log" 2>&1
result=$?
if [ $result -ne 0 ]; then
  grep -m 20 '%Error' "$outdir/build.log"
  fail "Verilator build exited with $result, see $outdir/build.log"
fi
echo "scan shift: compiled in $((SECONDS - start)) s"

# Start every flop from a random value, so that a flop that never loads shows as a mismatch
seed=${SCAN_SHIFT_SEED:-1}
echo "scan shift: simulating with seed $seed"
timeout 900 "$outdir/obj/Vscan_shift_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$outdir/sim.log"
result=${PIPESTATUS[0]}
case $result in
  0) ;;
  124) fail "simulation timed out" ;;
  *) echo "FAIL simulation exited with $result"; status=1 ;;
esac
if ! grep -q '^scan shift simulation PASS' "$outdir/sim.log"; then
  grep -q '^scan shift simulation FAIL' "$outdir/sim.log" || echo "FAIL simulation ended without a verdict"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
