#!/bin/bash
set -uo pipefail

root=$(readlink -f "$(dirname "$0")/../..")
cd "$root"
rtl_root=$(readlink -f "${XCHECK_RTL_ROOT:-$root}")
mkdir -p "$XCHECK_WORK"
work=$(readlink -f "$XCHECK_WORK")
results=()
failed=0

# Runs the testbench on one file list. $1 names the run, $2 the list, the rest go to the simulator.
simulate() {
  local name=$1 list=$2
  shift 2
  local log=$work/$name.log
  nice "$XCHECK_POPPY" sim -f "$list" --top xcheck_tb --seed "$XCHECK_SEED" \
    --threads "$XCHECK_THREADS" --build-threads "$XCHECK_THREADS" "$@" > "$log" 2>&1
  local code=$?
  local summary
  summary=$(grep -h 'control outputs, ' "$log" | tail -1 | sed 's/^xcheck: //')
  grep -h '^xcheck: beats' "$log" | sed "s/^xcheck: /  $name: /"
  grep -h '^xcheck: .* is [xz]' "$log" | head -4 | sed "s/^xcheck: /  $name: /"
  if [ $code -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ' 0 unknown'; then
    failed=1
    results+=("$name FAIL (${summary:-no summary, exit $code, see $log})")
  else
    results+=("$name PASS (${summary%%, [0-9]* stimulus*})")
  fi
}

# RTL
json="$root/design.json"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$json" \
  | sed "s|^|$rtl_root/|" > "$work/rtl.f"
ls "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv >> "$work/rtl.f"
echo "$root/tools/xcheck/xcheck_tb.sv" >> "$work/rtl.f"
simulate rtl "$work/rtl.f"

# Fields of idle channels are x in this run, so an x that leaks from data into control shows too.
simulate rtl_idle_x "$work/rtl.f" +idle_x

# NETLISTS
# The top's netlist holds the partitions as cells, and their own netlists give those cells.
netlists=("$XCHECK_BUILD/ilex_dir/synth.v" "$XCHECK_BUILD/ilex_bank/synth.v" "$XCHECK_BUILD/ilex_snoop/synth.v")
missing=()
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || missing+=("${netlist#$root/}")
done
if [ "$rtl_root" != "$root" ]; then
  results+=("netlist not run (RTL taken from $rtl_root)")
elif [ ${#missing[@]} -eq 0 ]; then
  models=$XCHECK_FLOW_HOME/platforms/asap7/verilog/stdcell
  rm -f "$work/cells.v"
  python3 tools/xcheck/cell_models.py "$work/cells.v" \
    "$models"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v > "$work/cells.log" 2>&1 \
    || { failed=1; results+=("netlist FAIL (no cell models, see $work/cells.log)"); }
  if [ -f "$work/cells.v" ]; then
    printf '%s\n' "${netlists[@]}" "$work/cells.v" "$root"/sim/macros/*.sv "$root/tools/xcheck/xcheck_tb.sv" \
      > "$work/netlist.f"
    simulate netlist "$work/netlist.f" -nospecify
  fi
else
  failed=1
  results+=("netlist FAIL (${missing[*]} not built)")
fi

# VERDICT
verdict=$(IFS=';'; echo "${results[*]}" | sed 's/;/; /g')
if [ $failed -eq 0 ]; then
  echo "xcheck: PASS, $verdict" | tee "$work/verdict"
else
  echo "xcheck: FAIL, $verdict" | tee "$work/verdict"
fi
exit $failed
