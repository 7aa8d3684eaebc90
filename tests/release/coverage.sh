#!/usr/bin/env bash
# ============================================================================
# coverage.sh
# RTL line coverage of the CI testbenches
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RELEASE_BUILD_DIR:-$root/build/release}/coverage
jobs=${JOBS:-3}
target=90.0

passed=0; failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

for tool in verilator verilator_coverage python3 timeout; do
  command -v "$tool" > /dev/null || { fail "missing tool: $tool"; finish; }
done

# The report fails below the target, on an unhit line without a reason and
# on a stale reason. With --report it runs alone on the data of the last
# run, after an edit of the reasons.
report() {
  local status
  [ -s "$out/merged.info" ] || { fail "no merged coverage data in $out"; return; }
  python3 tests/release/coverage_report.py --root "$root" --info "$out/merged.info" \
    --reasons tests/release/coverage_reasons.txt --out "$out" --target "$target" > "$out/summary.txt" 2>&1
  status=$?
  cat "$out/summary.txt"
  passed=$((passed + $(grep -c '^PASS ' "$out/summary.txt")))
  failed=$((failed + $(grep -c '^FAIL ' "$out/summary.txt")))
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$out/summary.txt"; then
    fail "coverage report (exit $status), see $out/summary.txt"
  fi
  echo "lines not hit, with their reasons: $out/missed.txt"
}

cd "$root"
if [ "${1:-}" = --report ]; then report; finish; fi
rm -rf "$out"
mkdir -p "$out/data" "$out/unit" "$out/bin"

# ----------------------------------------------------------------------------
# Top-level, management and flash testbenches
# ----------------------------------------------------------------------------
# Each runs through the script that CI runs, with its CI settings, and
# writes one coverage file per case. They run one after the other so that
# no more than JOBS simulations run at once.
run_suite() {
  local name=$1 step=$2 script=$3 variable=$4 start=$SECONDS line
  env "$variable=$out/$name" bash "$script" --jobs "$jobs" --coverage "$out/data" \
    > "$out/$name.log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1)
  grep -E '^(PASS|FAIL) ' "$out/$name.log" | sed "s/^/$name: /"
  if [ -n "$line" ] && [ "$(echo "$line" | awk '{print $3}')" = 0 ]; then
    pass "$name ($line, $((SECONDS - start)) s)"
  elif is_known_miss "$step"; then
    echo "MISS $name (${line:-no result line}, $((SECONDS - start)) s), listed in tests/known_misses.txt"
  else
    fail "$name (${line:-no result line}, $((SECONDS - start)) s), see $out/$name.log"
  fi
  find "$out/data" -name "${name}_*.dat" -size +0 | grep -q . || fail "$name wrote no coverage data"
}

# A testbench listed in tests/known_misses.txt fails in CI too. Its failure
# is reported as a miss, and its lines still count.
known_misses=()
while read -r name _; do
  [ -n "$name" ] && [ "${name#\#}" = "$name" ] && known_misses+=("$name")
done < tests/known_misses.txt
is_known_miss() { printf '%s\n' "${known_misses[@]}" | grep -qx "$1"; }

run_suite top   top_cases  tests/top/run.sh   TOP_BUILD_DIR
run_suite mgmt  unit_mgmt  tests/mgmt/run.sh  MGMT_BUILD_DIR
run_suite flash unit_flash tests/flash/run.sh FLASH_BUILD_DIR

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
# Each runs its own run.sh, as CI does, with a verilator on PATH that adds
# line coverage. The bring-up benches are left out here as they are in CI.
ln -sf "$root/tests/release/coverage_verilator.sh" "$out/bin/verilator"
export COVERAGE_VERILATOR COVERAGE_DATA
COVERAGE_VERILATOR=$(command -v verilator)
COVERAGE_DATA=$out/data

run_unit() {
  local unit=$1 start=$SECONDS rc line
  PATH=$out/bin:$PATH BUILD_DIR=$out/unit/$unit OUT=$out/unit/$unit \
    timeout 3600 bash "tests/unit/$unit/run.sh" > "$out/unit/$unit.log" 2>&1
  rc=$?
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$out/unit/$unit.log" | tail -n 1)
  echo "$rc $((SECONDS - start)) ${line:-no result line}" > "$out/unit/$unit.status"
}

units=()
for script in tests/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  case $unit in *_bringup) continue ;; esac
  units+=("$unit")
done
for unit in "${units[@]}"; do
  mkdir -p "$out/unit/$unit"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_unit "$unit" &
done
wait

for unit in "${units[@]}"; do
  read -r rc took rest < "$out/unit/$unit.status"
  if [ "$rc" -eq 0 ]; then
    pass "unit $unit ($rest, $took s)"
  elif is_known_miss "unit_$unit"; then
    echo "MISS unit $unit (exit $rc, $rest, $took s), listed in tests/known_misses.txt"
  else
    fail "unit $unit (exit $rc, $rest, $took s), see $out/unit/$unit.log"
  fi
done

# ----------------------------------------------------------------------------
# Merge and report
# ----------------------------------------------------------------------------
# A failing run still adds its coverage, because the lines it reached were
# reached. Runs that stopped before writing leave an empty file.
data=()
for file in "$out"/data/*.dat; do [ -s "$file" ] && data+=("$file"); done
[ ${#data[@]} -gt 0 ] || { fail "no coverage data written"; finish; }
echo "coverage data from ${#data[@]} runs"

verilator_coverage --write "$out/merged.dat" "${data[@]}" > "$out/merge.log" 2>&1 &&
  verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 ||
  { fail "verilator_coverage, see $out/merge.log"; finish; }
echo "testbenches and merge took $SECONDS s"

report
finish
