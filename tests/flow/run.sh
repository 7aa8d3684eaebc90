#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reruns of the place-and-route script keep each seed's outcome
# ============================================================================
# usage: tests/flow/run.sh [PNR_SCRIPT]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
script=${1:-$root/flow/pnr.sh}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The script runs in a copy of the flow, with nextpnr-ecp5 and ecppack
# replaced by stand-ins that act out one outcome each.
mkdir -p "$work/bin" "$work/tree/flow" "$work/tree/tools" "$work/tree/constraints" "$work/tree/build/synth"
cp "$script" "$work/tree/flow/pnr.sh"
cp "$root/flow/floorplan.py" "$root/flow/dump_placement.py" "$work/tree/flow/"
cp "$root/tools/pnr_report.py" "$root/tools/placement_png.py" "$work/tree/tools/"
cp "$root/constraints/dedop.lpf" "$work/tree/constraints/"
echo '{"design": "stand-in"}' > "$work/tree/build/synth/dedop_top.json"

cat > "$work/bin/nextpnr-ecp5" <<'TOOL'
#!/usr/bin/env bash
[ "${1:-}" = "--version" ] && { echo "nextpnr-ecp5 stand-in"; exit 0; }
echo run >> "$STANDIN_CALLS"
while [ $# -gt 0 ]; do
  case $1 in
    --report) report=$2; shift ;;
    --write) routed=$2; shift ;;
    --textcfg) config=$2; shift ;;
    -l) log=$2; shift ;;
  esac
  shift
done
[ "$STANDIN_OUTCOME" = timeout ] && { echo "Info: Placed" > "$log"; exit 124; }
result=PASS
[ "$STANDIN_OUTCOME" = slow ] && result=FAIL
{
  echo "Info: Routing complete."
  echo "Info: Max frequency for clock 'eth_clk': 130.00 MHz ($result at 125.00 MHz)"
  echo "Info:         TRELLIS_COMB:   100/  83640     0%"
} > "$log"
echo '{}' > "$report"
echo "config" > "$config"
routing='"R1C1_G;R1C1_A.R1C1_B;1"'
[ "$STANDIN_OUTCOME" = unrouted ] && routing='""'
cat > "$routed" <<JSON
{"modules": {"dedop_top": {
  "cells": {"core_buffer": {"type": "DCCA", "connections": {"CLKO": [5]}}},
  "netnames": {"core_clk": {"bits": [5], "hide_name": 0, "attributes": {"ROUTING": $routing}}}}}}
JSON
[ "$result" = PASS ] && exit 0 || exit 1
TOOL

cat > "$work/bin/ecppack" <<'TOOL'
#!/usr/bin/env bash
[ "$STANDIN_OUTCOME" = pack ] && exit 1
echo bitstream > "$3"
TOOL
chmod +x "$work/bin/nextpnr-ecp5" "$work/bin/ecppack"
export PATH=$work/bin:$PATH

passed=0; failed=0
check() {
  if [ "$2" = "$3" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1)); echo "FAIL: $1: got $2, expected $3"
  fi
}

# outcome, expected exit of the first run and of the rerun
for entry in "met 0" "slow 1" "unrouted 1" "timeout 1" "pack 1"; do
  read -r outcome expected <<< "$entry"
  export STANDIN_OUTCOME=$outcome STANDIN_CALLS=$work/calls_$outcome
  rm -rf "$work/tree/build/pnr"
  for pass in first rerun; do
    (cd "$work/tree" && bash flow/pnr.sh 1 > "$work/$outcome.$pass.log" 2>&1)
    rc=$?
    check "$outcome, $pass run exit" "$([ "$rc" -eq 0 ] && echo 0 || echo 1)" "$expected"
  done
  check "$outcome, place and route calls" "$(wc -l < "$STANDIN_CALLS")" 1
  check "$outcome, rerun kept the run" "$(grep -c 'inputs unchanged' "$work/$outcome.rerun.log")" 1
done

# A run of an earlier script, kept with a matching stamp but no recorded
# outcome, is placed and routed again.
export STANDIN_OUTCOME=slow STANDIN_CALLS=$work/calls_unrecorded
rm -rf "$work/tree/build/pnr"
(cd "$work/tree" && bash flow/pnr.sh 1 > /dev/null 2>&1)
rm -f "$work/tree/build/pnr/seed1/result"
(cd "$work/tree" && bash flow/pnr.sh 1 > /dev/null 2>&1)
check "unrecorded outcome, exit" "$?" 1
check "unrecorded outcome, place and route calls" "$(wc -l < "$STANDIN_CALLS")" 2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
