#!/bin/sh
database=$1
sdc=$2
work=$3
report=$4
mkdir -p "$work" "$(dirname "$report")"
{
  echo "Clock-tree report of $database"
  echo "database modified $(date -u -r "$database" '+%Y-%m-%d %H:%M UTC' 2>/dev/null || echo '(unreadable)'), md5 $(md5sum "$database" 2>/dev/null | cut -c1-12), commit $(git rev-parse --short HEAD)"
  echo
} > "$report"

# CORNERS
# One openroad session each, since with several corners loaded a generated
# clock's latency mixes them. A corner fails that ends without its verdict.
status=0
for corner in slow typ fast; do
  rm -f "$work/$corner.txt"
  env CLOCK_DB="$database" CLOCK_SDC="$sdc" CLOCK_CORNER=$corner CLOCK_WORK="$work" CLOCK_REPORT="$work/$corner.txt" \
    openroad -exit -no_init -threads 2 flow/clock_report.tcl > "$work/$corner.log" 2>&1
  code=$?
  cat "$work/$corner.txt" >> "$report" 2>/dev/null
  if ! grep -q "^CLOCK REPORT $corner: PASS$" "$work/$corner.txt" 2>/dev/null; then
    status=1
  fi
  if ! grep -q "^CLOCK REPORT $corner: \|^FAIL $corner: " "$work/$corner.txt" 2>/dev/null; then
    echo "FAIL $corner: openroad ended (exit $code) without a verdict, see $work/$corner.log" >> "$report"
  fi
  if [ $code -ne 0 ]; then
    status=1
  fi
  echo "=================================================================" >> "$report"
done
if [ $status -eq 0 ]; then
  echo "clock report: PASS at every corner" >> "$report"
else
  echo "clock report: FAIL" >> "$report"
fi
cat "$report"
exit $status
