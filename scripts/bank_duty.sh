#!/usr/bin/env bash
# Register-bank duty at the typical and virus loads

set -u -o pipefail

fail() {
  echo "FAIL $*"
  echo "BANK DUTY FAIL"
  exit 1
}

[ $# -eq 4 ] || fail "usage: bank_duty.sh NETLIST BUILD_DIR OUT_DIR RUN_LABEL"
netlist=$1
build=$2
out=$3
run=$4
scripts=$(cd "$(dirname "$0")" && pwd)
source=$(cd "${BANK_DUTY_SOURCE:-$scripts/..}" && pwd) || fail "no source folder ${BANK_DUTY_SOURCE:-}"
threads=${THREADS:-4}
run_limit=${BANK_DUTY_RUN_LIMIT:-1800}
period_ns=7.272

# Check tools and inputs
for tool in verilator python3 make g++ timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
rtl=("$source/rtl/wfcc_pkg.sv")
for file in "$source"/rtl/*.sv; do
  [ "$file" = "$source/rtl/wfcc_pkg.sv" ] || rtl+=("$file")
done
models=("$source"/tb/models/*.sv)
for file in "$netlist" "$scripts/bank_duty.py" "$source/tb/wfcc_tb_pkg.sv" "$source/tb/whimbrel_fcc_tb.sv" \
    "$source/tb/models/wfcc_tb_faults.sv" "${rtl[@]}" "${models[@]}" \
    "$source/tests/cases/track.info.hex" "$source/tests/cases/virus.info.hex"; do
  [ -s "$file" ] || fail "missing file $file"
done
[ ${#rtl[@]} -gt 1 ] || fail "no RTL in $source/rtl"
mkdir -p "$build" "$out" || fail "cannot create $build or $out"
build=$(cd "$build" && pwd)
echo "Source $source, ${#rtl[@]} RTL files"
echo "Netlist $netlist"
echo "Build $build"

# Open the dump from the bench's top without editing the bench
cat > "$build/dump.sv" <<'EOF'
module bank_duty_dump;
  string path;
  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, whimbrel_fcc_tb.dut);
    end
  end
endmodule

bind whimbrel_fcc_tb bank_duty_dump u_bank_duty_dump ();
EOF

# Trace the design alone. Verilator ignores the scope of $dumpvars, so the bench's own
# signals are left out here; the multipliers' adder trees and the SRAM models hold no
# flip-flop and would make up three quarters of the dump.
cat > "$build/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "whimbrel_fcc_tb*"
tracing_on -scope "whimbrel_fcc_tb.dut*"
tracing_off -scope "*.g_level*"
tracing_off -scope "*.g_digit*"
tracing_off -scope "*.u_sram*"
EOF

# Build the bench as sign-off does, with tracing
echo "Building with $(verilator --version)"
start=$SECONDS
rm -rf "$build/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe --build \
  -j "$threads" --prefix Vbench --top-module whimbrel_fcc_tb -o bench --x-initial unique --x-assign unique \
  --trace --trace-max-array 4096 --trace-max-width 4096 -I"$source/tb" -I"$source/rtl" \
  "$build/trace.vlt" "$source/rtl/wfcc_pkg.sv" "$source/tb/wfcc_tb_pkg.sv" "${models[@]}" \
  "${rtl[@]:1}" "$source/tb/whimbrel_fcc_tb.sv" "$build/dump.sv" > "$build/build.log" 2>&1 \
  || fail "Verilator build failed, see $build/build.log"
[ -x "$build/obj/bench" ] || fail "no bench binary in $build/obj"
echo "Built in $((SECONDS - start)) s"

# Run each load and keep its dump
word_counts=()
for pair in typical:track virus:virus; do
  label=${pair%%:*}
  test=${pair#*:}
  vcd=$build/$test.vcd
  log=$build/$test.log
  rm -f "$vcd"
  echo "Running +test=$test for the $label load"
  start=$EPOCHREALTIME
  (cd "$build" && timeout "$run_limit" "$build/obj/bench" +verilator+seed+1 +test="$test" +period_ns=$period_ns \
    +cases="$source/tests/cases" +vcd="$vcd") > "$log" 2>&1
  status=$?
  seconds=$(awk -v from="$start" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }')
  [ $status -ne 124 ] || fail "$test: time-out after $run_limit s"
  grep 'BENCH' "$log" | tail -n 3
  grep -q '^BENCH PASS$' "$log" || fail "$test: no BENCH PASS line (exit $status), see $log"
  ! grep -q 'BENCH FAIL' "$log" || fail "$test: bench reported a failure, see $log"
  [ $status -eq 0 ] || fail "$test: bench exit $status, see $log"
  [ -s "$vcd" ] || fail "$test: no dump written"
  summary=$(grep -m1 'words taken' "$log")
  words=$(echo "$summary" | sed -n 's/.* \([0-9][0-9]*\) words taken.*/\1/p')
  [ -n "$words" ] || fail "$test: no count of words taken in $log"
  word_counts+=(--words "$label=$words")
  echo "$test passed in $seconds s, $summary"
  echo "$test dump $(du -m "$vcd" | cut -f1) MB"
done

# Read the dumps against the netlist
python3 "$scripts/bank_duty.py" --netlist "$netlist" --vcd "typical=$build/track.vcd" --vcd "virus=$build/virus.vcd" \
  "${word_counts[@]}" --run "$run" --rst "$out/bank_duty.rst" --csv "$out/bank_duty.csv" || fail "bank_duty.py failed"
echo "BANK DUTY PASS"
