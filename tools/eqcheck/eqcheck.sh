#!/bin/bash
set -uo pipefail

top=$1
root=$(readlink -f "$(dirname "$0")/../..")
cd "$root"
start=$(date +%s)

# eqcheck refuses a path through a symbolic link, and build/ may be one.
mkdir -p "$EQ_WORK"
work=$(readlink -f "$EQ_WORK")
inputs=$work/inputs
mkdir -p "$inputs"
rm -f "$work"/verdict* "$work"/*.yaml "$work"/*.json "$work"/*.log "$inputs"/*.v

verdict() {
  local result=$1 text=$2 code=$3
  local seconds=$(( $(date +%s) - start ))
  echo "equivalence $top: $result, $text (${seconds} s)" | tee "$work/verdict"
  exit "$code"
}

# NETLIST
# The newest layout that the flow wrote, else the synthesized netlist, unless EQ_NETLIST names one. The newest
# is taken rather than the latest stage, because a placement that is run again leaves the old clock tree's
# database in place.
netlist=${EQ_NETLIST:-}
if [ -z "$netlist" ]; then
  layouts=()
  for candidate in "$EQ_RESULTS/6_final.odb" "$EQ_RESULTS/5_route.odb" "$EQ_RESULTS/4_cts.odb" \
      "$EQ_BUILD/$top.placed.def" "$EQ_RESULTS/3_place.odb"; do
    [ -f "$candidate" ] && layouts+=("$candidate")
  done
  if [ ${#layouts[@]} -gt 0 ]; then
    netlist=$(ls -t "${layouts[@]}" | head -1)
  elif [ -f "$EQ_BUILD/synth.v" ]; then
    netlist=$EQ_BUILD/synth.v
  fi
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || verdict FAIL "no netlist of $top to check" 5

case "$netlist" in
  *.v)
    cp "$netlist" "$inputs/written.v"
    ;;
  *.def|*.odb)
    {
      if [[ "$netlist" == *.def ]]; then
        for lef in $EQ_LEFS; do
          echo "read_lef $lef"
        done
        echo "read_def $netlist"
      else
        echo "read_db $netlist"
      fi
      echo "write_verilog $inputs/written.v"
    } > "$work/write_netlist.tcl"
    "$EQ_LAYPNR" -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || verdict FAIL "could not write a netlist from $netlist, see $work/write_netlist.log" 5
    ;;
  *)
    verdict FAIL "unknown netlist kind $netlist" 5
    ;;
esac

# Scan outputs are taken off both sides, since the chains exist only in the netlist.
python3 tools/eqcheck/drop_ports.py "$top" "$inputs/written.v" "$inputs/net.v" scan_out \
  || verdict FAIL "could not take scan_out off the netlist" 5

# SYNTHESIZED NETLIST
# Where EQ_VIA_SYNTH is 1 or EQ_SYNTH names a netlist, a layout is proved in two steps: the synthesized netlist
# that it was built from against the RTL, then the layout against that netlist with every register paired by
# name.
synthesized=${EQ_SYNTH:-}
if [ -z "$synthesized" ] && [ "${EQ_VIA_SYNTH:-0}" = 1 ]; then
  for candidate in "$EQ_RESULTS/1_2_yosys.v" "$EQ_BUILD/synth.v"; do
    if [ -f "$candidate" ]; then
      synthesized=$candidate
      break
    fi
  done
fi
if [ -n "$synthesized" ] && ! cmp -s "$synthesized" "$netlist"; then
  python3 tools/eqcheck/drop_ports.py "$top" "$synthesized" "$inputs/synth.v" scan_out \
    || verdict FAIL "could not take scan_out off $synthesized" 5
  rtl_candidate=inputs/synth.v
else
  synthesized=
  rtl_candidate=inputs/net.v
fi

# REFERENCE
lib_args=()
for lib in $EQ_LIBS; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $EQ_BLACKBOXES; do
  box_args+=(--blackbox "$box")
done
"$EQ_GATESYN" ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/ref.findings" -o "$inputs/ref.v" $EQ_RTL > "$work/ref.log" 2>&1 \
  || verdict FAIL "the reference could not be written, see $work/ref.log" 4

# An x of the RTL (a read past the end of an array, say) can't be matched bit for bit, so such findings turn
# the x into a value that the netlist may choose.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/ref.findings"; then
  golden_x=dont_care
  echo "note: golden_x: dont_care for these findings of the reference:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/ref.findings" | sed 's/^/  /'
fi

# STAGES
# Taken from the level's own synthesis when it wrote them, else rebuilt here when the synthesis inputs change.
# They guide the search and are never believed. eqcheck can't read them beside black boxes, so the top goes
# without.
stage_key=$(cat tools/synth.tcl "$EQ_SDC" $EQ_RTL 2>/dev/null | sha256sum)
if [ -n "$EQ_BLACKBOXES" ]; then
  rm -rf "$inputs/stages" "$inputs/stages.key"
elif [ -f "$EQ_BUILD/stages/ladder.txt" ] && [ ! "$EQ_BUILD/stages/ladder.txt" -ot "$EQ_BUILD/synth.v" ]; then
  rm -rf "$inputs/stages" "$inputs/stages.key"
  cp -r "$EQ_BUILD/stages" "$inputs/stages"
elif [ ! -d "$inputs/stages" ] || [ "$(cat "$inputs/stages.key" 2>/dev/null)" != "$stage_key" ]; then
  rm -rf "$inputs/stages" "$inputs/stages.key" "$work/synth"
  mkdir -p "$work/synth"
  nice "$EQ_GATESYN" tools/eqcheck/synth_stages.tcl "$inputs/stages" "$top" "$EQ_SDC" "$work/synth" \
    "$EQ_THREADS" $EQ_RTL > "$work/synth/synth.log" 2>&1 \
    && echo "$stage_key" > "$inputs/stages.key" \
    || echo "note: no stage files, the search goes without hints (see $work/synth/synth.log)"
  if [ -f "$work/synth/synth.v" ] && ! cmp -s "$work/synth/synth.v" "$EQ_BUILD/synth.v"; then
    echo "note: the present RTL synthesizes to another netlist than $EQ_BUILD/synth.v"
  fi
fi
mkdir -p "$inputs/stages"

# JOBS
# Each step gets what is left of the wall budget.
libs=$(printf "'%s', " $EQ_LIBS)
clocks=$(printf "'%s', " $EQ_CLOCKS)
run_step() {
  local step=$1 candidate=$2
  local wall=$(( EQ_WALL - ($(date +%s) - start) ))
  [ "$wall" -gt 0 ] || return 2
  sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CANDIDATE@|$candidate|" -e "s|@STEP@|$step|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$EQ_THREADS|" -e "s|@WALL@|$wall|" \
    "tools/eqcheck/$step.yaml" > "$work/$step.yaml"
  # With two clocks eqcheck has to leave glitches and crossings unchecked.
  if [ "$(echo $EQ_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$work/$step.yaml"
  fi
  (cd "$work" && nice "$EQ_EQCHECK" --config "$step.yaml" > "$step.run.log" 2>&1)
  local code=$?
  grep -h 'Verdict:' "$work/$step.run.log" | sed 's/.*Verdict: //' > "$work/verdict.$step"
  return $code
}

# RUN
name=${netlist#$root/}
synthesized_name=${synthesized#$root/}
run_step rtl "$rtl_candidate"
code=$?
checked=${synthesized_name:-$name}
case $code in
  0) ;;
  1) verdict FAIL "$checked differs from the RTL, see $work/rtl.run.log" 1 ;;
  2) verdict FAIL "no answer on $checked within the budget, see $work/rtl.run.log" 2 ;;
  *) verdict FAIL "eqcheck exit $code on $checked: $(cut -c1-200 "$work/verdict.rtl")" "$code" ;;
esac
[ -z "$synthesized" ] && verdict PASS "$name is equal to the RTL" 0

run_step layout inputs/net.v
code=$?
case $code in
  0) verdict PASS "$name is equal to the RTL, by way of $synthesized_name" 0 ;;
  1) verdict FAIL "$name differs from $synthesized_name, see $work/layout.run.log" 1 ;;
  2) verdict FAIL "no answer on $name against $synthesized_name within the budget, see $work/layout.run.log" 2 ;;
  *) verdict FAIL "eqcheck exit $code on $name: $(cut -c1-200 "$work/verdict.layout")" "$code" ;;
esac
