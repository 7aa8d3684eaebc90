#!/usr/bin/env bash
# ============================================================================
# run.sh
# Block path unit test in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/block_path}
rtl=${RTL_DIR:-$root/rtl/block}
tb=$root/tests/unit/block_path
jobs=${JOBS:-3}
mkdir -p "$build"

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

command -v verilator > /dev/null || fail "missing tool: verilator"
python3 -c "import numpy" 2> /dev/null || fail "missing Python package: numpy"
sdram=${SDRAM_DIR:-$root/rtl/sdram}
sources=("$root/rtl/common/dedop_pkg.sv" "$root/rtl/common/sync_bits.sv" "$rtl/tile_gain.sv"
         "$rtl/normalizer.sv" "$rtl/block_writer.sv" "$rtl/buffer_manager.sv" "$rtl/tile_reader.sv"
         "$sdram/sdram_relay.sv" "$sdram/sdram_sender.sv" "$sdram/sdram_port.sv" "$sdram/sdram_channel.sv"
         "$tb/sdram_port_model.sv" "$tb/tb_block_path.sv")
for file in "${sources[@]}" "$root/model/__init__.py" "$root/model/scenario.py" "$tb/gen_cases.py"; do
  [ -f "$file" ] || fail "missing file: $file"
done

# ---------------------------------------------------------------------------
# Cases and build
# ---------------------------------------------------------------------------
rm -rf "$build/cases"
(cd "$root" && python3 "$tb/gen_cases.py" --out "$build/cases" "$@") > "$build/cases.log" 2>&1 \
  || { tail -n 3 "$build/cases.log"; fail "FAIL cases, see $build/cases.log"; }
cases=$(sed -n 's/^\([a-z_0-9]*\): .*/\1/p' "$build/cases.log")
[ -n "$cases" ] || fail "FAIL no cases written, see $build/cases.log"

rm -rf "$build/obj"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" --top-module tb_block_path "${sources[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$build/build.log"; fail "FAIL build, see $build/build.log"; }

# ---------------------------------------------------------------------------
# Runs, at most $jobs at a time
# ---------------------------------------------------------------------------
# A case runs in a few seconds. One that hangs is stopped after 90 s and
# fails for want of its result line.
seed=1
for name in $cases; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
  ( timeout "${CASE_TIMEOUT:-90}" "$build/obj/Vtb_block_path" +case="$build/cases/$name" +verilator+seed+$seed \
      > "$build/$name.log" 2>&1; echo $? > "$build/$name.rc" ) &
  seed=$((seed + 1))
done
wait

passed=0
failed=0
for name in $cases; do
  log=$build/$name.log
  rc=$(cat "$build/$name.rc" 2> /dev/null || echo 1)
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL $name: exit $rc, no result line, see $log"; tail -n 5 "$log"
    failed=$((failed + 1)); continue
  fi
  read -r p _ f _ <<< "$line"
  passed=$((passed + p)); failed=$((failed + f))
  [ "$rc" -eq 0 ] || [ "$f" -gt 0 ] || { echo "FAIL $name: exit $rc"; failed=$((failed + 1)); }
  if [ "$f" -gt 0 ] || [ "$rc" -ne 0 ]; then
    echo "$name: $line"
    grep -E "^FAIL" "$log" | head -n 12 | sed 's/^/  /'
  else
    echo "$name: $line"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
