#!/usr/bin/env bash
# Antenna ratios measured on a GDS with the metal and gates inside the macros,
# by the kit's KLayout antenna deck in a stricter form: a driver or diode
# protects a net piece only from the metal layer that joins it, not on every
# layer as soon as any metal joins it. The three changes are made at run time
# on a copy in the work folder; the kit's deck is not changed or committed.
#   flow/antenna_gds.sh GDS TOP WORK REPORT [DATABASE]
# DATABASE, an OpenROAD database of the same layout, names the instance under
# each flagged gate. Exit 0 when no net piece is over 220 on metal
# (ANTENNA_STAND_RATIO; the report lists the pieces between the kit's 200 and
# 220 as standing) or over 20 on vias, 1 otherwise; a deck
# that cannot be made, a KLayout run that fails or does not reach its last
# rule, and a report that cannot be read fail as well.
set -u
gds=$1
top=$2
work=$3
report=$4
database=${5:-}
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "ANTENNA FAIL $*"
  exit 1
}

[ -f "$gds" ] || fail "missing GDS $gds"
# KLayout takes a relative report path from the GDS's folder: every path is
# made absolute.
gds=$(realpath "$gds")
work=$(realpath -m "$work")
report=$(realpath -m "$report")
[ -z "$database" ] || database=$(realpath "$database")
[ -f "$deck_dir/antenna.drc" ] || fail "missing deck $deck_dir/antenna.drc"
command -v klayout >/dev/null || fail "klayout not found"
command -v openroad >/dev/null || fail "openroad not found"
rm -rf "$work"
mkdir -p "$work"

# The per-layer ratio is zero where a diffusion of more than 0.16 um2 is on
# the net piece at that layer, and the deck's per-net diode flag, which would
# switch the net to the limit with protection, stays 0.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
for changed in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$changed" "$work/strict.drc")
  [ "$count" -eq 1 ] || fail "the deck took the change '$changed' $count times, not once"
done

start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  -rd threads="$threads" > "$work/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] || { tail -5 "$work/klayout.log"; fail "klayout exit $status, see $work/klayout.log"; }
grep -q "Executing rule Ant.i" "$work/klayout.log" || fail "the deck did not reach its last rule, see $work/klayout.log"
[ -f "$work/antenna.lyrdb" ] || fail "klayout wrote no report"

env ANTENNA_RDB="$work/antenna.lyrdb" ANTENNA_GDS="$gds" ANTENNA_TOP="$top" ANTENNA_DB="$database" \
  ANTENNA_REPORT="$report" ANTENNA_SECONDS="$seconds" ANTENNA_THREADS="$threads" \
  openroad -no_init -threads 1 -python -exit "$(dirname "$0")/antenna_gds.py" > "$work/report.log" 2>&1
status=$?
sed -n '/^Antenna ratios/,$p' "$work/report.log" | head -n 30
[ -f "$report" ] || fail "no report written, see $work/report.log"
exit $status
