#!/bin/bash
# Rebuilds every level from the checkout to GDS, runs sign-off at each level and the project's own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
log=build/signoff_all
failures=""

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "--- $name: pass"
  else
    echo "--- $name: FAIL (see $log/$name.log)"
    tail -n 5 "$log/$name.log"
    failures="$failures $name"
  fi
}

# PARTITIONS
# Two make processes, so that each flow keeps its own job slots. The top is built on their routed views.
make views-ilex_bank > "$log/flow_ilex_bank.log" 2>&1 &
bank=$!
make views-ilex_snoop > "$log/flow_ilex_snoop.log" 2>&1 &
snoop=$!
wait "$bank" || failures="$failures flow_ilex_bank"
wait "$snoop" || failures="$failures flow_ilex_snoop"
run flow_ilex_dir make final-ilex_dir

# SIGN-OFF
# One whole run at a time, since each takes much of the memory. The top's levels check reads the partitions'
# runs from their default folders.
for level in ilex_bank ilex_snoop ilex_dir; do
  run "signoff_$level" signoff run "signoff/$level.toml" -j 4 --record
  grep -v "^PASS" "$log/signoff_$level.log" | tail -n 40
done

# OWN CHECKS
flat="FLAT_OUT=build/flat/signoff BANK_STAGE=6_final SNOOP_STAGE=6_final TOP_STAGE=6_final"
run flat_timing make flat-timing $flat
run clock_check make clock-check $flat
run cell_check make cell-check $flat
run scan make scan
run four_state make xcheck
for level in ilex_bank ilex_snoop; do
  run "floorplan_$level" python3 scripts/check_floorplan.py --no-chains "$level" "build/$level/final.def"
  run "utilization_$level" python3 scripts/check_floorplan.py --no-chains --stage floorplan "$level" \
    "build/$level/$level.floorplan.def"
done
run floorplan_ilex_dir python3 scripts/check_floorplan.py --no-chains ilex_dir build/ilex_dir/final.def \
  --lef build/ilex_bank/views/ilex_bank.lef --lef build/ilex_snoop/views/ilex_snoop.lef
run slack python3 scripts/slack_gate.py --hold ilex_bank=build/ilex_bank/final_report.log \
  ilex_snoop=build/ilex_snoop/final_report.log ilex_dir=build/ilex_dir/final_report.log
run routing python3 scripts/route_gate.py \
  ilex_bank=build/ilex_bank/orfs/reports/asap7/ilex_bank/base/5_route_drc.rpt \
  ilex_snoop=build/ilex_snoop/orfs/reports/asap7/ilex_snoop/base/5_route_drc.rpt \
  ilex_dir=build/ilex_dir/orfs/reports/asap7/ilex_dir/base/5_route_drc.rpt

if [ -n "$failures" ]; then
  echo "failed:$failures"
  exit 1
fi
echo "every step passed"
