#!/usr/bin/env bash
# ============================================================================
# run.sh
# SDRAM port write data in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/sdram_port}
rtl=${RTL_DIR:-$root/rtl/sdram}
tb=$root/tests/unit/sdram_port
mkdir -p "$build"

command -v verilator > /dev/null || { echo "missing tool: verilator"; echo "0 passed, 1 failed"; exit 1; }
for file in "$rtl/sdram_port.sv" "$tb/tb_sdram_port.sv"; do
  [ -f "$file" ] || { echo "missing file: $file"; echo "0 passed, 1 failed"; exit 1; }
done

if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sdram_port \
     --Mdir "$build/obj" "$rtl/sdram_port.sv" "$tb/tb_sdram_port.sv" > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log"
  echo "FAIL build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for seed in 1 2 3; do
  log=$build/seed_$seed.log
  timeout 300 "$build/obj/Vtb_sdram_port" +seed=$seed +verilator+seed+$seed > "$log" 2>&1
  rc=$?
  if [ $rc -eq 0 ] && grep -q "^1 passed, 0 failed$" "$log"; then
    echo "PASS seed $seed"
    passed=$((passed + 1))
  else
    echo "FAIL seed $seed (exit $rc), see $log"
    failed=$((failed + 1))
  fi
  grep -E "^FAIL|words checked|%Error" "$log" | head -n 6 | sed 's/^/  /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
