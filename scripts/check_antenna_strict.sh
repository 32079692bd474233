#!/usr/bin/env bash
# Antenna rules on a GDS with the kit's KLayout antenna deck made strict
# (check_antenna_strict.sh GDS TOPCELL OUTDIR [DEF LEF ...]; ANTENNA_THREADS, 8 by default)
#
# The kit's deck counts a net as protected wherever a diffusion of more than 0.16 um2 is on it, even where
# only a higher metal joins the two. The strict copy counts each layer's metal over gate area only while no
# diffusion is joined by that layer or a lower one, and holds the sum to Ant.b's limit of 200 (vias to
# Ant.d's 20). It sees the gates and the wire inside the memories, which check_antennas does not.
# The copy is made from the kit's deck at run time, in OUTDIR; none of it is kept in the repository.
# A gate over Ant.b's 200 alone with a ratio of at most 220 stands and is listed, since this copy's
# acceptance allows 220 (scripts/antenna_report.py); every other reported gate fails the check, and so
# do a deck that the edits do not fit, a run that does not end and a report that cannot be read.

set -u -o pipefail

fail() {
  echo "FAIL $*"
  echo "STRICT ANTENNA CHECK FAIL"
  exit 1
}

[ $# -ge 3 ] || fail "usage: $0 GDS TOPCELL OUTDIR [DEF LEF ...]"
gds=$1
top=$2
outdir=$3
shift 3
def=${1:--}
[ $# -eq 0 ] || shift
threads=${ANTENNA_THREADS:-8}
here=$(cd "$(dirname "$0")" && pwd)

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
[ -f "$deck" ] || fail "no kit antenna deck at $deck"
[ -f "$gds" ] || fail "no GDS at $gds"
[ "$def" = "-" ] || [ -f "$def" ] || fail "no DEF at $def"
command -v klayout >/dev/null || fail "klayout is not installed"
python=${PYTHON_EXE:-python3}

mkdir -p "$outdir" || fail "cannot make $outdir"
outdir=$(cd "$outdir" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$outdir/strict.drc" "$outdir/antenna.lyrdb" "$outdir/klayout.log" "$outdir/report.txt"

# The edits: no net is taken as protected as a whole; each layer's ratio counts only while no diffusion
# is joined up to that layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$outdir/strict.drc" || fail "cannot write the deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var => eval(layer.to_s) }' \
  "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)" "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$edit" "$outdir/strict.drc")
  [ "$count" -eq 1 ] || fail "the kit's deck has changed: '$edit' is in the strict copy $count times, not once"
done
changed=$(diff "$deck" "$outdir/strict.drc" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "the strict copy differs from the kit's deck in $changed lines, not 4"

echo "strict antenna deck: $outdir/strict.drc"
echo "running KLayout on $gds ($top), $threads threads"
start=$(date +%s)
klayout -b -r "$outdir/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$outdir/antenna.lyrdb" \
  -rd threads="$threads" > "$outdir/klayout.log" 2>&1
status=$?
echo "KLayout took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || { tail -20 "$outdir/klayout.log"; fail "KLayout exited with $status"; }
grep -q "Executing rule Ant.i" "$outdir/klayout.log" || fail "the deck did not reach its last rule (klayout.log)"
[ -s "$outdir/antenna.lyrdb" ] || fail "no report at $outdir/antenna.lyrdb"

"$python" "$here/antenna_report.py" "$outdir/antenna.lyrdb" "$def" "$@" | tee "$outdir/report.txt"
[ ${PIPESTATUS[0]} -eq 0 ] || fail "the strict antenna deck reports faults or could not be read ($outdir/report.txt)"
echo "STRICT ANTENNA CHECK PASS"
