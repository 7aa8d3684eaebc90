#!/usr/bin/env bash
# ============================================================================
# run.sh
# Record closer tests in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/record_closer}
rtl=${RTL_DIR:-$root/rtl}
tb=$root/tests/unit/record_closer
mkdir -p "$build"

passed=0
failed=0

command -v verilator > /dev/null || { echo "missing tool: verilator"; echo "0 passed, 1 failed"; exit 1; }
for file in "$rtl/common/dedop_pkg.sv" "$rtl/top/record_closer.sv" "$tb/tb_record_closer.sv"; do
  [ -f "$file" ] || { echo "missing file: $file"; echo "0 passed, 1 failed"; exit 1; }
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
rm -rf "$build/obj"
if ! verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "$build/obj" --top-module tb_record_closer \
     "$rtl/common/dedop_pkg.sv" "$rtl/top/record_closer.sv" "$tb/tb_record_closer.sv" \
     > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  failed=$((failed + 1))
fi

# ---------------------------------------------------------------------------
# Runs: seed, input and output percentages, resets per 10,000 cycles
# ---------------------------------------------------------------------------
# Each run reports its checks, and the totals below count checks.
runs=(
  "1  70  60  0"
  "2  90  30  0"
  "3  30  90  0"
  "4 100 100  0"
  "5  70  60  5"
  "6  95  50 20"
  "7  50  95 20"
  "8  80  80 50"
)

exe=$build/obj/Vtb_record_closer
for run in "${runs[@]}"; do
  read -r seed inp outp resets <<< "$run"
  log=$build/run_$seed.log
  if [ ! -x "$exe" ]; then
    echo "FAIL seed $seed: no executable"
    failed=$((failed + 1))
    continue
  fi
  timeout 120 "$exe" +seed=$seed +in_percent=$inp +out_percent=$outp +reset_rate=$resets \
    > "$log" 2>&1
  rc=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
  if [ $rc -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL seed $seed (exit $rc, no summary), see $log"
    failed=$((failed + 1))
    continue
  fi
  read -r good _ bad _ <<< "$summary"
  passed=$((passed + good))
  failed=$((failed + bad))
  if [ "$bad" -eq 0 ]; then
    echo "PASS seed $seed: $(grep '^record_closer' "$log")"
  else
    echo "FAIL seed $seed: $summary, see $log"
    grep -E "^check .* FAIL" "$log" | sed 's/^/       /'
  fi
done

# ---------------------------------------------------------------------------
# Loss, resume and reset rules, one run per scenario from power-up
# ---------------------------------------------------------------------------
rules=$build/rules
rm -rf "$rules"
mkdir -p "$rules"
if [ ! -f "$tb/tb_closer_rules.sv" ]; then
  echo "FAIL missing file: $tb/tb_closer_rules.sv"
  failed=$((failed + 1))
elif ! verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$rules/obj" --top-module tb_closer_rules \
       "$rtl/common/dedop_pkg.sv" "$rtl/top/record_closer.sv" "$tb/tb_closer_rules.sv" \
       > "$rules/build.log" 2>&1; then
  echo "FAIL rules build, see $rules/build.log"
  grep -m 5 "%Error" "$rules/build.log" | sed 's/^/       /'
  failed=$((failed + 1))
else
  for scenario in r59_held r59_held_restart r59_passed resume_same resume_later resume_restart \
                  resume_reset r60_sweep; do
    log=$rules/$scenario.log
    timeout 120 "$rules/obj/Vtb_closer_rules" +scenario=$scenario > "$log" 2>&1
    rc=$?
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
    if [ $rc -ne 0 ] || [ -z "$summary" ]; then
      echo "FAIL $scenario (exit $rc, no summary), see $log"
      failed=$((failed + 1))
      continue
    fi
    read -r good _ bad _ <<< "$summary"
    passed=$((passed + good))
    failed=$((failed + bad))
    if [ "$bad" -eq 0 ]; then
      echo "PASS $scenario: $summary"
    else
      echo "FAIL $scenario: $summary, see $log"
      grep -E "^FAIL" "$log" | sed 's/^/       /'
    fi
  done
fi

# ---------------------------------------------------------------------------
# First block notice, one run per scenario from power-up
# ---------------------------------------------------------------------------
first=$build/first
rm -rf "$first"
mkdir -p "$first"
if [ ! -f "$tb/tb_closer_first.sv" ]; then
  echo "FAIL missing file: $tb/tb_closer_first.sv"
  failed=$((failed + 1))
elif ! verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$first/obj" --top-module tb_closer_first \
       "$rtl/common/dedop_pkg.sv" "$rtl/top/record_closer.sv" "$tb/tb_closer_first.sv" \
       > "$first/build.log" 2>&1; then
  echo "FAIL first block build, see $first/build.log"
  grep -m 5 "%Error" "$first/build.log" | sed 's/^/       /'
  failed=$((failed + 1))
else
  for scenario in notice_same notice_skip notice_restart notice_zero notice_late notice_reset \
                  notice_lost; do
    log=$first/$scenario.log
    timeout 60 "$first/obj/Vtb_closer_first" +scenario=$scenario > "$log" 2>&1
    rc=$?
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
    if [ $rc -ne 0 ] || [ -z "$summary" ]; then
      echo "FAIL $scenario (exit $rc, no summary), see $log"
      failed=$((failed + 1))
      continue
    fi
    read -r good _ bad _ <<< "$summary"
    passed=$((passed + good))
    failed=$((failed + bad))
    if [ "$bad" -eq 0 ]; then
      echo "PASS $scenario: $summary"
    else
      echo "FAIL $scenario: $summary, see $log"
      grep -E "^FAIL|^  (expected|received)" "$log" | sed 's/^/       /'
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
