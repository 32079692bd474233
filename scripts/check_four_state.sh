#!/usr/bin/env bash
# Four-state netlist simulation

set -u -o pipefail

fail() {
  echo "FAIL $*"
  echo "FOUR STATE FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: check_four_state.sh NETLIST OUTDIR"
netlist=$1
outdir=$2
bench_dir=$(cd "$(dirname "$0")" && pwd)/four_state
compile_limit=${FOUR_STATE_COMPILE_LIMIT:-1800}
run_limit=${FOUR_STATE_RUN_LIMIT:-3600}

# Check tools and inputs
for tool in iverilog vvp sed grep timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$netlist" "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v" "$bench_dir/four_state_tb.sv" "$bench_dir/memories.v"; do
  [ -s "$file" ] || fail "missing file $file"
done
mkdir -p "$outdir" || fail "cannot create $outdir"
echo "Netlist $netlist"
echo "Output $outdir"

# Copy the cell models with a 100 ps flip-flop and latch output delay.
# In zero-delay simulation a flop behind a deeper clock-tree branch sees the
# new data of a shallower one before its own edge, and the kit's specify
# delays are all zero, so -gspecify does not help. The copy also drops the
# specify blocks, whose ifnone edge paths Icarus rejects, and connects the
# delayed_* timing-check nets straight to their pins.
cells=$outdir/sg13g2_stdcell_delayed.v
echo "Writing delayed cell models to $cells"
sed -e '/^\s*specify\s*$/,/^\s*endspecify\s*$/d' \
    -e 's/delayed_//g' \
    -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' \
    "$cell_dir/sg13g2_stdcell.v" > "$cells" || fail "cannot write $cells"
delayed=$(grep -c 'buf #(0.1) (Q, ' "$cells")
[ "$delayed" -gt 0 ] || fail "no flip-flop output found in $cell_dir/sg13g2_stdcell.v"
! grep -q 'specify\|delayed_' "$cells" || fail "specify block or delayed net left in $cells"
echo "Delayed the Q output of $delayed sequential cells"

# Compile
echo "Compiling with $(iverilog -V 2>&1 | head -n 1)"
start=$SECONDS
timeout "$compile_limit" iverilog -g2012 -s four_state_tb -o "$outdir/four_state.vvp" \
  "$bench_dir/four_state_tb.sv" \
  "$bench_dir/memories.v" \
  "$cells" "$cell_dir/sg13g2_udp.v" "$netlist" > "$outdir/compile.log" 2>&1
status=$?
grep -i 'error\|sorry' "$outdir/compile.log" | head -n 20
[ $status -ne 124 ] || fail "compile time-out after $compile_limit s"
[ $status -eq 0 ] || fail "compile error (exit $status), see $outdir/compile.log"
! grep -qi 'error\|sorry' "$outdir/compile.log" || fail "compile reported errors, see $outdir/compile.log"
echo "Compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
timeout "$run_limit" vvp -n "$outdir/four_state.vvp" 2>&1 | tee "$outdir/run.log"
status=$?
echo "Simulated in $((SECONDS - start)) s"
[ $status -ne 124 ] || fail "simulation time-out after $run_limit s"
[ $status -eq 0 ] || fail "simulation exit $status, see $outdir/run.log"

# Judge the log
results=$(grep -c '^RESULT ' "$outdir/run.log")
[ "$results" -eq 1 ] || fail "expected one RESULT line in $outdir/run.log, found $results"
if grep -q '^FAIL' "$outdir/run.log" || ! grep -q '^RESULT PASS$' "$outdir/run.log"; then
  echo "FOUR STATE FAIL"
  exit 1
fi
echo "FOUR STATE PASS"
