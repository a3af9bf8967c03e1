#!/bin/bash
set -uo pipefail

level=$1
root=$(readlink -f "$(dirname "$0")/../..")
cd "$root"
mkdir -p "$SCANSIM_WORK/$level"
work=$(readlink -f "$SCANSIM_WORK/$level")
rm -f "$work/verdict" "$work/chains.json" "$work"/*.svh "$work"/*.v "$work"/*.pins "$work/sim.log"
start=$(date +%s)

verdict() {
  local result=$1 text=$2 code=$3
  echo "scan $level: $result, $text ($(( $(date +%s) - start )) s)" | tee "$work/verdict"
  exit "$code"
}

# The newest database of placement or a later stage. The newest is taken rather than the latest stage,
# because a placement that is run again leaves the old clock tree's database in place.
newest_database() {
  local results=$SCANSIM_BUILD/$1/orfs/results/asap7/$1/base
  local found=()
  for stage in 6_final 5_route 4_cts 3_place; do
    [ -f "$results/$stage.odb" ] && found+=("$results/$stage.odb")
  done
  [ ${#found[@]} -gt 0 ] && ls -t "${found[@]}" | head -1
}

# Writes $2.v and $2.pins from the newest database of level $1, or from the one that $3 names.
write_netlist() {
  local database=${3:-}
  [ -n "$database" ] || database=$(newest_database "$1") || return 1
  [ -f "$database" ] || return 1
  SCANSIM_DB=$database SCANSIM_VERILOG=$2.v SCANSIM_PINS=$2.pins \
    "$SCANSIM_LAYPNR" -no_init -exit tools/scansim/write_netlist.tcl > "$2.log" 2>&1 || return 1
  echo "${database#$root/} ($(date -r "$database" '+%F %H:%M'))"
}

# NETLISTS
# SCANSIM_NETLIST names a Verilog netlist to take instead, with its pin directions beside it as NAME.pins.
sources=()
if [ -n "${SCANSIM_NETLIST:-}" ]; then
  cp "$SCANSIM_NETLIST" "$work/netlist.v" && cp "${SCANSIM_NETLIST%.v}.pins" "$work/netlist.pins" \
    || verdict FAIL "no netlist $SCANSIM_NETLIST with its .pins file" 3
  sources+=("${SCANSIM_NETLIST#$root/}")
else
  source_text=$(write_netlist "$level" "$work/netlist") \
    || verdict FAIL "no placed database of $level to read, or it could not be written (see $work/netlist.log)" 3
  sources+=("$source_text")
fi

# The top is run with the partitions' own netlists, so its chains are followed through them.
partition_args=()
netlist_files=("$work/netlist.v")
if [ "$level" = ilex_dir ]; then
  for partition in ilex_bank ilex_snoop; do
    chosen=SCANSIM_DB_$partition
    source_text=$(write_netlist "$partition" "$work/$partition" "${!chosen:-}") \
      || verdict FAIL "no placed database of $partition to read, or it could not be written" 3
    sources+=("$partition: $source_text")
    partition_args+=(--partition "$partition=$work/$partition.v:$work/$partition.pins")
    netlist_files+=("$work/$partition.v")
  done
fi
printf '%s\n' "${sources[@]}" > "$work/sources"

# TRACE
expect_args=()
[ -n "${SCANSIM_EXPECT:-}" ] && expect_args=(--expect "$SCANSIM_EXPECT")
python3 tools/scansim/trace_chains.py "$work/netlist.v" "$work/netlist.pins" "${partition_args[@]}" \
  --max-chain "$SCANSIM_MAX_CHAIN" --margin "$SCANSIM_MARGIN" --json "$work/chains.json" --includes "$work" \
  "${expect_args[@]}" > "$work/trace.log" 2>&1
trace_code=$?
cat "$work/trace.log"
found=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["summary"])' "$work/chains.json" 2>/dev/null \
  || echo "no chains read")
if [ $trace_code -ge 2 ] && [ ${#expect_args[@]} -eq 0 ]; then
  verdict FAIL "$found, a chain can't be traced, not simulated, on ${sources[0]}" 2
fi

# SIMULATION
models=$SCANSIM_FLOW_HOME/platforms/asap7/verilog/stdcell
python3 tools/scansim/cell_models.py "$work/cells.v" \
  "$models"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v > "$work/cells.log" 2>&1 \
  || verdict FAIL "$found, no cell models (see $work/cells.log)" 4
printf '%s\n' "${netlist_files[@]}" "$work/cells.v" "$root"/sim/macros/*.sv "$root/tools/scansim/scansim_tb.sv" \
  > "$work/files.f"
nice "$SCANSIM_POPPY" sim -f "$work/files.f" -I"$work" --top scansim_tb --seed "$SCANSIM_SEED" -nospecify \
  --threads "$SCANSIM_THREADS" --build-threads "$SCANSIM_THREADS" > "$work/sim.log" 2>&1
sim_code=$?
grep -h '^scansim: chain' "$work/sim.log" | grep -v ' 0 wrong, 0 unknown' | head -8
shifted=$(grep -h "^scansim: $level, " "$work/sim.log" | tail -1 | sed "s/^scansim: $level, //")

# VERDICT
if [ -z "$shifted" ]; then
  verdict FAIL "$found, the simulation gave no result (exit $sim_code, see $work/sim.log)" 1
fi
if [ $sim_code -ne 0 ] || ! echo "$shifted" | grep -q ' 0 wrong, 0 unknown'; then
  verdict FAIL "$found, shift: $shifted, on ${sources[0]}" 1
fi
if [ $trace_code -ne 0 ]; then
  misses=$(grep -c '^scantrace: FAIL' "$work/trace.log")
  first=$(grep -m1 '^scantrace: FAIL' "$work/trace.log" | sed 's/^scantrace: FAIL //')
  verdict FAIL "$found, shift: $shifted, trace failures: $misses (first: $first), on ${sources[0]}" 1
fi
verdict PASS "$found, shift: $shifted, on ${sources[0]}" 0
