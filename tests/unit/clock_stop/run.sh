#!/usr/bin/env bash
# ============================================================================
# run.sh
# Forwarded-clock stop of two seconds in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/clock_stop}
rtl=${RTL_DIR:-$root/rtl}
tb=$root/tests/unit/clock_stop
mkdir -p "$build"

command -v verilator > /dev/null || { echo "missing tool: verilator"; echo "0 passed, 1 failed"; exit 1; }

files=(
  "$rtl/common/dedop_pkg.sv"
  "$rtl/eth/eth_pkg.sv"
  "$rtl/common/sync_bits.sv"
  "$rtl/common/reset_sync.sv"
  "$rtl/common/toggle_xfer.sv"
  "$rtl/top/reset_ctrl.sv"
  "$rtl/top/clock_monitor.sv"
  "$rtl/top/status_push.sv"
  "$rtl/eth/reg_bank.sv"
  "$tb/tb_clock_stop.sv"
)
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "missing file: $file"; echo "0 passed, 1 failed"; exit 1; }
done

# build
rm -rf "$build/obj"
if ! verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "$build/obj" --top-module tb_clock_stop "${files[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# runs: stop length and runt time in us, seed
runs=(
  "2000000 400 1"
  "5000    200 2"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r stop runt seed <<< "$run"
  log=$build/run_${stop}_$seed.log
  timeout "${RUN_TIMEOUT:-900}" "$build/obj/Vtb_clock_stop" +stop_us=$stop +runt_us=$runt +seed=$seed \
    > "$log" 2>&1
  rc=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
  if [ $rc -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL stop $stop us seed $seed (exit $rc, no summary), see $log"
    failed=$((failed + 1))
    continue
  fi
  read -r good _ bad _ <<< "$summary"
  passed=$((passed + good))
  failed=$((failed + bad))
  if [ "$bad" -eq 0 ]; then
    echo "PASS $(grep '^clock_stop:' "$log")"
  else
    echo "FAIL stop $stop us seed $seed: $summary, see $log"
    grep -E "^(FAIL|check .* FAIL)" "$log" | sed 's/^/       /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
