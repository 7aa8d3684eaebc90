#!/usr/bin/env bash
# ============================================================================
# run.sh
# Search core slot returns behind a busy crossing
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/slot_return
bench=$root/tests/unit/search_core_bringup
build=${BUILD_DIR:-$root/build/unit/slot_return}
core=${CORE_RTL:-$root/rtl/core}
mkdir -p "$build"

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

command -v verilator > /dev/null || fail "missing tool: verilator"
sources=("$root/rtl/common/dedop_pkg.sv" "$bench/shear_reader_model.sv" "$core/taylor_engine.sv"
         "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$core/search_core.sv"
         "$bench/tb_search_core.sv" "$here/slot_wait_monitor.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing file: $file"
done

# The crossing takes a return and then stays busy for up to 20,000 cycles,
# longer than the reading of two tiles, so both slots wait at times.
if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
     --Mdir "$build/obj" --top-module tb_search_core -GFREE_WAIT=20000 -GSEED="${SEED:-1}" \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  fail "FAIL build, see $build/build.log"
fi

timeout 600 "$build/obj/Vtb_search_core" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" \
  > "$build/run.log" 2>&1
status=$?

passed=0
failed=0
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -n 1)
grep -E "^FAIL" "$build/run.log" | head -n 10
if [ $status -eq 0 ] && [ -n "$summary" ] && [ "$(echo "$summary" | awk '{print $3}')" = 0 ]; then
  echo "PASS records, slot return order and last block ($summary)"
  passed=$((passed + 1))
else
  echo "FAIL records, slot return order and last block (exit $status, ${summary:-no summary line}), see $build/run.log"
  failed=$((failed + 1))
fi

# the run must have queued a second return, or it tests nothing here
read -r waits taken < <(sed -n 's/^second slot returns waiting \([0-9]*\), taken behind the first \([0-9]*\)$/\1 \2/p' \
                        "$build/run.log")
if [ -n "${waits:-}" ] && [ "$waits" -gt 0 ] && [ "$taken" -eq "$waits" ]; then
  echo "PASS $waits second returns queued behind a waiting one, each taken after it"
  passed=$((passed + 1))
else
  echo "FAIL second returns queued ${waits:-unknown}, taken ${taken:-unknown}, see $build/run.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
