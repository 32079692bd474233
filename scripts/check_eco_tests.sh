#!/usr/bin/env bash
# Review finding tests on a netlist (check_eco_tests.sh [--expect-fail] [--tests "NAME ..."] NETLIST OUTDIR)

set -u -o pipefail

fail() {
  echo "FAIL $*"
  echo "REVIEW TESTS FAIL"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

expect_fail=0
tests=(abort_stall pilot_zero bist_empty drop_clear timeout_unraised)
while [ $# -gt 0 ]; do
  case "$1" in
    --expect-fail)
      expect_fail=1
      shift
      ;;
    --tests)
      [ $# -ge 2 ] || fail "--tests needs a list of test names"
      read -r -a tests <<< "$2"
      shift 2
      ;;
    --*)
      fail "unknown option $1"
      ;;
    *)
      break
      ;;
  esac
done
[ $# -eq 2 ] || fail "usage: $0 [--expect-fail] [--tests \"NAME ...\"] NETLIST OUTDIR"
[ ${#tests[@]} -gt 0 ] || fail "no test named"
netlist=$1
outdir=$2

# Check tools and inputs
for tool in yosys verilator make c++ timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=("$root"/tb/models/RM_IHPSG13_*.sv)
bench=$root/tb/whimbrel_fcc_eco_tb.sv
clock_gate=$here/scan_shift/sg13g2_slgcp_1.v
for file in "$netlist" "$liberty" "$root/tb/wfcc_tb_pkg.sv" "$root/tb/models/wfcc_tb_faults.sv" "${memories[@]}" \
            "$clock_gate" "$bench"; do
  [ -s "$file" ] || fail "missing file $file"
done
grep -q '^module whimbrel_fcc\b' "$netlist" || fail "no module whimbrel_fcc in $netlist"
mkdir -p "$outdir" || fail "cannot make $outdir"
outdir=$(cd "$outdir" && pwd)
for test in "${tests[@]}"; do
  grep -q "\"$test\"" "$bench" || fail "the bench $(basename "$bench") has no test $test"
done
for test in "${tests[@]}"; do
  rm -f "$outdir/$test.log"
done

# Write functional cell models from the kit's Liberty
# The Liberty gives the clock gates no function, so sg13g2_slgcp_1 comes from the scan shift model.
echo "review tests: writing cell models from $(basename "$liberty")"
timeout 600 yosys -q -l "$outdir/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $outdir/cells.v" \
  || fail "yosys could not write the cell models, see $outdir/cells.log"

# Compile the netlist and testbench
# Compile the C++ at -O0, not the default -Os: it cuts the C++ build from about 160 s to 13 s,
# and the runs take seconds either way.
echo "review tests: compiling $netlist with Verilator, log in $outdir/build.log"
start=$SECONDS
rm -rf "$outdir/obj"
timeout 1800 verilator --binary --timing -j 4 --build-jobs 4 --top-module whimbrel_fcc_eco_tb \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$outdir/obj" \
  "$root/tb/wfcc_tb_pkg.sv" "$root/tb/models/wfcc_tb_faults.sv" "${memories[@]}" \
  "$outdir/cells.v" "$clock_gate" "$netlist" "$bench" \
  > "$outdir/build.log" 2>&1
result=$?
if [ $result -ne 0 ]; then
  grep -m 20 '%Error' "$outdir/build.log"
  [ $result -eq 124 ] && fail "Verilator build timed out, see $outdir/build.log"
  fail "Verilator build exited with $result, see $outdir/build.log"
fi
[ -x "$outdir/obj/Vwhimbrel_fcc_eco_tb" ] || fail "Verilator wrote no simulator, see $outdir/build.log"
echo "review tests: compiled in $((SECONDS - start)) s"

# Run the tests side by side, one core each
# Every flop, memory word and unset bench variable starts from a random value, as in gate-level sign-off.
# RTL starts from zeros instead (ECO_TESTS_RESET=0), since its assertions hold only from a reachable state.
# Line buffering keeps the log of a run that is stopped by the time-out.
seed=${ECO_TESTS_SEED:-1}
reset_mode=${ECO_TESTS_RESET:-2}
limit=${ECO_TESTS_RUN_LIMIT:-600}
declare -A pids
start=$SECONDS
for test in "${tests[@]}"; do
  echo "review tests: starting $test with seed $seed, log in $outdir/$test.log"
  timeout -k 10 "$limit" stdbuf -oL "$outdir/obj/Vwhimbrel_fcc_eco_tb" +verilator+seed+"$seed" +verilator+rand+reset+"$reset_mode" \
    +test="$test" +period_ns=7.272 > "$outdir/$test.log" 2>&1 &
  pids[$test]=$!
done

# Judge each run
# Lines that begin with "- " are Verilator's own ($finish, run report) and not the bench's.
passed=0
failed_as_expected=0
for test in "${tests[@]}"; do
  wait "${pids[$test]}"
  result=$?
  log=$outdir/$test.log
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  summary=$(grep -m 1 ' checks, .* failures' "$log")
  errors=$(grep -c '%Error\|%Fatal\|Assertion failed' "$log")
  bench_fails=$(grep -c '^BENCH FAIL' "$log")
  if [ $result -eq 124 ] || [ $result -eq 137 ]; then
    verdict="TIMEOUT after $limit s"
  elif [ $result -ne 0 ]; then
    verdict="CRASH, exit $result"
  elif [ "$errors" -ne 0 ]; then
    verdict="FAIL with error lines"
  elif [ "$last" = "BENCH PASS" ] && [ "$bench_fails" -eq 0 ]; then
    verdict=PASS
    passed=$((passed + 1))
  elif [[ "$last" == "BENCH FAIL $test: "* ]]; then
    verdict=FAIL
    failed_as_expected=$((failed_as_expected + 1))
  elif [[ "$last" == "BENCH FAIL "* ]]; then
    verdict="FAIL outside the test's own checks"
  else
    verdict="FAIL without a verdict"
  fi
  echo "$test: $verdict ($errors error lines, $bench_fails BENCH FAIL lines)"
  [ -n "$summary" ] && echo "  $summary"
  grep '%Error\|%Fatal\|Assertion failed' "$log" | head -n 5 | sed 's/^/  /'
  echo "  ${last:-no output from the bench}"
done
echo "review tests: ran in $((SECONDS - start)) s"

# Verdict
if [ $expect_fail -eq 1 ]; then
  if [ $failed_as_expected -eq ${#tests[@]} ]; then
    echo "REVIEW TESTS FAIL AS EXPECTED"
    exit 0
  fi
  echo "FAIL only $failed_as_expected of ${#tests[@]} runs ended with their own BENCH FAIL"
  echo "REVIEW TESTS FAIL"
  exit 1
fi
if [ $passed -eq ${#tests[@]} ]; then
  echo "REVIEW TESTS PASS"
  exit 0
fi
echo "REVIEW TESTS FAIL"
exit 1
