#!/usr/bin/env bash
# ============================================================================
# run_all.sh
# Continuous-integration test sequence
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=$root/build/ci
mkdir -p "$logs"
export TMPDIR=${TMPDIR:-/tmp}

# Tests that fail today stay in the run. Each one listed here is reported as
# a known miss instead of failing the run, and an unexpected pass fails it so
# that the list is kept honest.
known_misses=()
while read -r name _; do
  [ -n "$name" ] && [ "${name#\#}" = "$name" ] && known_misses+=("$name")
done < tests/known_misses.txt

passed=0; failed=0; missed=0
failures=()

is_known_miss() {
  local item
  for item in "${known_misses[@]}"; do [ "$item" = "$1" ] && return 0; done
  return 1
}

run_step() {
  local name=$1; shift
  local start=$SECONDS
  timeout "${STEP_TIMEOUT:-1800}" "$@" > "$logs/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$logs/$name.status"
}

report() {
  local name=$1 rc took
  if [ ! -f "$logs/$name.status" ]; then
    echo "FAIL   $name (no status, the step did not finish)"
    failed=$((failed + 1)); failures+=("$name"); return
  fi
  read -r rc took < "$logs/$name.status"
  if [ "$rc" -eq 0 ]; then
    if is_known_miss "$name"; then
      echo "XPASS  $name (${took} s), remove it from tests/known_misses.txt"
      failed=$((failed + 1)); failures+=("$name")
    else
      echo "PASS   $name (${took} s)"
      passed=$((passed + 1))
    fi
  else
    if is_known_miss "$name"; then
      echo "MISS   $name (${took} s, exit $rc, listed in tests/known_misses.txt)"
      missed=$((missed + 1))
    else
      echo "FAIL   $name (${took} s, exit $rc)"
      tail -n 25 "$logs/$name.log" | sed 's/^/       | /'
      failed=$((failed + 1)); failures+=("$name")
    fi
  fi
}

step() {
  rm -f "$logs/$1.status"
  run_step "$@"
  report "$1"
}

# Steps started with step_async run in the background; collect reports them
# in the order they were started.
pending=()
step_async() {
  rm -f "$logs/$1.status"
  run_step "$@" &
  pending+=("$1")
}

collect() {
  wait
  local name
  for name in "${pending[@]}"; do report "$name"; done
  pending=()
}

# tools
step tools bash tests/check_tools.sh

# lint
step lint make -s lint

# model
step model_tests python3 tests/model/run_tests.py
step model_selfcheck python3 -m model selfcheck --channels 4096
step cases_check python3 -m model cases --check

# checks of the flow inputs
step pinplan python3 tools/pinplan.py constraints/dedop.lpf --doc doc/interface.rst --plan doc/pin_plan.rst

# ----------------------------------------------------------------------------
# Simulation and synthesis side by side
# ----------------------------------------------------------------------------
# Three lanes run at once. The top-level cases take most of the machine,
# one core each after a single build. Synthesis and packing of both images
# take one core. The unit testbenches share the rest, a few at a time
# because several of them run parallel jobs of their own, and the planted
# faults follow them.
cores=$(nproc)
top_jobs=${TOP_JOBS:-$(( cores > 8 ? cores - 5 : 3 ))}
unit_jobs=${UNIT_JOBS:-$(( cores > 8 ? 3 : 1 ))}
echo "cores $cores: $top_jobs top-level cases at a time, $unit_jobs unit testbenches at a time"

if [ -e tests/top/run.sh ]; then
  step_async top_cases bash tests/top/run.sh --jobs "$top_jobs"
else
  step_async top_cases false
fi

rm -f "$logs/synth.status" "$logs/pack.status" "$logs/synth_upgrade.status" "$logs/pack_upgrade.status"
( run_step synth make -s synth; run_step pack make -s pack
  run_step synth_upgrade make -s synth UPGRADE=1; run_step pack_upgrade make -s pack UPGRADE=1 ) &
pending+=(synth pack synth_upgrade pack_upgrade)

# The management testbench, the flash image checks and the rerun check of
# the place-and-route script run with the units.
units=()
scripts=()
for script in tests/unit/*/run.sh tests/mgmt/run.sh tests/flash/run.sh tests/flow/run.sh; do
  unit=$(basename "$(dirname "$script")")
  case $unit in *_bringup) continue ;; esac
  units+=("$unit")
  scripts+=("$script")
  rm -f "$logs/unit_$unit.status"
done
rm -f "$logs/mutants.status"
(
  for index in "${!units[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$unit_jobs" ]; do wait -n; done
    run_step "unit_${units[$index]}" bash "${scripts[$index]}" &
  done
  wait

  # planted faults, caught by the checks above
  run_step mutants python3 tools/mutate.py run --ci
) &
for unit in "${units[@]}"; do pending+=("unit_$unit"); done
pending+=(mutants)
collect

echo
echo "known misses: $missed"
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
