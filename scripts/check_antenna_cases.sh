#!/usr/bin/env bash
# The strict antenna check on small layouts of scripts/antenna_test_gds.py: it must fail on a gate with no
# diffusion and on one whose diffusion joins it only above the plate, pass where Metal1 joins them, and
# pass a gate at a ratio between the limit of 200 and the allowance of 220 while listing it as standing
# (check_antenna_cases.sh OUTDIR)

set -u -o pipefail
[ $# -eq 1 ] || { echo "usage: $0 OUTDIR"; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
outdir=$1
mkdir -p "$outdir"
python=${PYTHON_EXE:-python3}
wrong=0
for entry in plain:fail late_diode:fail early_diode:pass standing:stands; do
  case=${entry%%:*}
  expected=${entry#*:}
  rm -rf "$outdir/$case" "$outdir/$case.gds"
  if ! "$python" "$here/antenna_test_gds.py" "$case" "$outdir/$case.gds"; then
    echo "FAIL case $case: its layout could not be written"
    wrong=1
    continue
  fi
  ANTENNA_THREADS=1 "$here/check_antenna_strict.sh" "$outdir/$case.gds" antenna_test "$outdir/$case" \
    > "$outdir/$case.log" 2>&1
  status=$?
  got=$([ $status -eq 0 ] && echo pass || echo fail)
  if [ "$got" = pass ] && grep -q "gates over the metal ratio limit of 200 stand within 220" "$outdir/$case.log"; then
    got=stands
  fi
  # A failure must come from the deck's own report, not from a run that could not be made
  if [ "$got" = fail ] && ! grep -q "gates break the antenna rules" "$outdir/$case.log"; then
    got="error"
  fi
  echo "case $case: $got, expected $expected ($(grep -m1 -E 'gate at|no gate' "$outdir/$case.log"))"
  [ "$got" = "$expected" ] || wrong=1
done
if [ $wrong -ne 0 ]; then
  echo "STRICT ANTENNA CASES FAIL"
  exit 1
fi
echo "STRICT ANTENNA CASES PASS"
