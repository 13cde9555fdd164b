#!/bin/sh
# Flow-to-sign-off timing correlation: correlation.sh ECO_DB ROUND_DB SIGNOFF_DIR WORK OUT_PREFIX
# For each sign-off mode and corner, in sessions of their own, three at a time:
#   flow     the ECO database with the flow's extraction (flow/parasitics.tcl);
#   signoff  the same database with the parasitics that sign-off extracted;
#   round    the last ECO round's database, before the route, as the round timed it.
# Then OUT_PREFIX_database.txt compares flow with sign-off on one database, and
# OUT_PREFIX_round.txt the round's figures with sign-off's on the routed result;
# each with an endpoint file beside it (_endpoints.txt).
set -e
eco_db=$1
round_db=$2
signoff_dir=$3
work=$4
out=$5
for file in "$eco_db" "$round_db"; do
  test -f "$file" || { echo "correlation: $file is missing"; exit 1; }
done
mkdir -p "$work/flow" "$work/signoff" "$work/round"
jobs=""
for mode in func shift; do
  for corner in slow typ fast; do
    case $corner in
      slow) name=slow_1p08V_125C ;;
      typ) name=typ_1p20V_25C ;;
      fast) name=fast_1p32V_m40C ;;
    esac
    test -f "$signoff_dir/parasitics/$name.spef" || { echo "correlation: $signoff_dir/parasitics/$name.spef is missing"; exit 1; }
    jobs="$jobs flow:$mode:$corner:$eco_db: signoff:$mode:$corner:$eco_db:$signoff_dir/parasitics/$name.spef round:$mode:$corner:$round_db:"
  done
done
echo $jobs | tr ' ' '\n' | xargs -P 3 -I JOB sh -c '
  kind=$(echo JOB | cut -d: -f1); mode=$(echo JOB | cut -d: -f2); corner=$(echo JOB | cut -d: -f3)
  db=$(echo JOB | cut -d: -f4); spef=$(echo JOB | cut -d: -f5)
  method=extraction; [ $kind = round ] && method=round
  env MODE=$mode MODE_SDC=constraints/$mode.sdc CORNER=$corner CORR_DB=$db CORR_SPEF="$spef" CORR_METHOD=$method \
    CORR_OUT='"$work"'/$kind/${mode}_$corner.tsv CORR_ENDPOINTS=2000 \
    openroad -exit -no_init -threads 2 flow/correlation.tcl > '"$work"'/$kind/${mode}_$corner.log 2>&1 \
    || { echo "correlation: $kind $mode $corner failed, see '"$work"'/$kind/${mode}_$corner.log"; exit 255; }'
python3 flow/correlation.py "$work/flow" "$work/signoff" "${out}_database.txt" "${out}_database_endpoints.txt" \
  "Flow extraction against sign-off's parasitics on one database, $eco_db"
python3 flow/correlation.py "$work/round" "$work/signoff" "${out}_round.txt" "${out}_round_endpoints.txt" \
  "Last ECO round's figures ($round_db) against sign-off's on the routed result"
