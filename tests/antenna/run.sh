#!/usr/bin/env bash
# The antenna check of the GDS (flow/antenna_gds.sh) on the three layouts of tests/cases/antenna_case.py:
# it must fail on the inverter with the long Metal2 wire, naming Ant.b on Metal2, pass once a diode
# joins that wire on Metal2, and pass with the net piece listed as standing for the shorter wire.
#   tests/antenna/run.sh WORK
set -u
work=$1
fail() {
  echo "ANTENNA-CASE FAIL $*"
  exit 1
}
rm -rf "$work"
mkdir -p "$work"
"${PYTHON_EXE:-python3}" tests/cases/antenna_case.py "$work" || fail "the case layouts were not written"
ANTENNA_THREADS=2 flow/antenna_gds.sh "$work/antenna_bad.gds" antenna_case "$work/bad" "$work/bad.txt"
status=$?
[ $status -eq 1 ] || fail "exit $status on the layout without a diode, expected 1"
grep -q "^FAIL: 1 net pieces" "$work/bad.txt" || fail "the report of the layout without a diode does not name one net piece"
grep -q "^  OVER 496.7 on Metal2 against 200;.*rules Ant.b_Metal2 " "$work/bad.txt" || fail "the report does not give 496.7 on Metal2"
ANTENNA_THREADS=2 flow/antenna_gds.sh "$work/antenna_good.gds" antenna_case "$work/good" "$work/good.txt"
status=$?
[ $status -eq 0 ] || fail "exit $status on the layout with a diode, expected 0"
grep -q "^PASS: the deck flags no gate" "$work/good.txt" || fail "the report of the layout with a diode does not pass"
ANTENNA_THREADS=2 flow/antenna_gds.sh "$work/antenna_stand.gds" antenna_case "$work/stand" "$work/stand.txt"
status=$?
[ $status -eq 0 ] || fail "exit $status on the layout with the shorter wire, expected 0"
grep -q "^  STANDS 2[01][0-9].[0-9] on Metal2 against 200;" "$work/stand.txt" || fail "the shorter wire is not listed as standing"
grep -q "^PASS with 1 net pieces over the kit's limit" "$work/stand.txt" || fail "the report of the shorter wire does not pass with one standing piece"
echo "ANTENNA-CASE PASS: the check fails without the diode (496.7 on Metal2), passes with it, and lists the shorter wire as standing"
