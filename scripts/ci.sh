#!/bin/bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# A step whose name is a key of its own in signoff/pending is an open item: its failure is printed but passes. Its
# success passes too, with a note that the row is to be removed, since a rebuild of the partitions can close a step
# of the top that the last recorded run missed.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    if listed "$name"; then
      passed=$((passed + 1))
      echo "--- $name: pass, but listed in signoff/pending; remove its row"
    else
      passed=$((passed + 1))
      echo "--- $name: pass"
    fi
  elif listed "$name"; then
    passed=$((passed + 1))
    echo "--- $name: open, listed in signoff/pending"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL"
  fi
}

# FUNCTION
# The bench, its coverage and its mutants need only the sources, so they run beside the layout.
function_checks() {
  step function_top signoff run signoff/ilex_dir.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function_top
  step function_bank signoff run signoff/ilex_bank.toml --only lock,design --out build/signoff/ci_function_bank
  step function_snoop signoff run signoff/ilex_snoop.toml --only lock,design --out build/signoff/ci_function_snoop
  step reference_model python3 model/ilex_ref.py --self-test
  echo "$passed $failed $failures" > build/ci_function.result
}

mkdir -p build
rm -f build/ci_function.result
function_checks > build/ci_function.log 2>&1 &
function_pid=$!

# PARTITIONS
# Through detailed routing and the views that the top reads. Two make processes, not one with -j, so that each
# stock flow keeps its own job slots.
partitions() {
  make views-ilex_bank > build/ci_flow_ilex_bank.log 2>&1 &
  local bank=$!
  make views-ilex_snoop > build/ci_flow_ilex_snoop.log 2>&1 &
  local snoop=$!
  local status=0
  wait "$bank" || status=1
  wait "$snoop" || status=1
  tail -n 15 build/ci_flow_ilex_bank.log build/ci_flow_ilex_snoop.log
  return "$status"
}

step route_partitions partitions
for level in ilex_bank ilex_snoop; do
  step "early_$level" make "early-$level"
  step "equivalence_$level" make "equiv-$level"
  # Chains are traced by the scan step.
  step "floorplan_$level" python3 scripts/check_floorplan.py --no-chains "$level" "build/$level/final.def"
  step "utilization_$level" python3 scripts/check_floorplan.py --no-chains --stage floorplan "$level" \
    "build/$level/$level.floorplan.def"
done

# TOP
step route_top make final-ilex_dir
step early_top make early-ilex_dir
step equivalence_top make equiv-ilex_dir
step floorplan_top make floorplan-check-ilex_dir
step scan make scan

# FOUR-STATE
# After the top's synthesis, so that its netlist runs too.
step four_state make xcheck

# SLACK AND ROUTING
# Functional setup and hold on the extracted parasitics of each routed level, and the router's violations.
step slack_partitions python3 scripts/slack_gate.py --hold \
  ilex_bank=build/ilex_bank/final_report.log \
  ilex_snoop=build/ilex_snoop/final_report.log
step slack_top python3 scripts/slack_gate.py --hold ilex_dir=build/ilex_dir/final_report.log
step routing_partitions python3 scripts/route_gate.py \
  ilex_bank=build/ilex_bank/orfs/reports/asap7/ilex_bank/base/5_route_drc.rpt \
  ilex_snoop=build/ilex_snoop/orfs/reports/asap7/ilex_snoop/base/5_route_drc.rpt
step routing_top python3 scripts/route_gate.py ilex_dir=build/ilex_dir/orfs/reports/asap7/ilex_dir/base/5_route_drc.rpt

wait "$function_pid"
cat build/ci_function.log
if read -r function_passed function_failed function_failures < build/ci_function.result; then
  passed=$((passed + function_passed))
  failed=$((failed + function_failed))
  failures="$failures $function_failures"
else
  failed=$((failed + 1))
  failures="$failures function_checks"
fi

[ -n "${failures// /}" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
