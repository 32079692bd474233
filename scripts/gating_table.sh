#!/usr/bin/env bash
# Clock gate duty table

set -euo pipefail

# Run from the repository root, with the build folder as the only argument
out=${1:-build/gating}
threads=${THREADS:-3}
mkdir -p "$out"

# Build the gating testbench on the RTL as sign-off builds its benches
echo "gating_table: building tb/whimbrel_fcc_gating_tb.sv in $out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --top-module whimbrel_fcc_gating_tb -o bench --x-initial unique --x-assign unique \
  -Itb -Irtl rtl/wfcc_pkg.sv tb/wfcc_tb_pkg.sv tb/models/wfcc_tb_faults.sv tb/models/RM_IHPSG13_*.sv \
  $(ls rtl/*.sv | grep -v wfcc_pkg.sv) tb/whimbrel_fcc_gating_tb.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vwhimbrel_fcc_gating_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1

# Measure every gate's duty at the typical load
echo "gating_table: running +test=gating_track +gating_report"
"$out/obj/bench" +verilator+seed+1 +test=gating_track +gating_report > "$out/report.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$out/report.log" || [ "$(grep '^BENCH' "$out/report.log" | tail -n 1)" != "BENCH PASS" ]; then
  grep -m 5 '^BENCH FAIL' "$out/report.log" >&2 || tail -n 5 "$out/report.log" >&2
  echo "gating_table: the report run failed, see $out/report.log" >&2
  exit 1
fi

# Print the table lines for duty_table, sorted by path
lines=$(grep '^table ' "$out/report.log" | sed 's/^table //' | sort)
if [ -z "$lines" ]; then
  echo "gating_table: the report run printed no table line" >&2
  exit 1
fi
echo "gating_table: $(echo "$lines" | wc -l) gates, measured duty plus 0.03 rounded up to 0.01"
echo "$lines" | sed '$ s/,$//'
