#!/usr/bin/env bash
# ============================================================================
# run.sh
# Block path limit cases in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/block_path_limits}
rtl=${RTL_DIR:-$root/rtl/block}
sdram=${SDRAM_DIR:-$root/rtl/sdram}
bench=$root/tests/unit/block_path
here=$root/tests/unit/block_path_limits
jobs=${JOBS:-2}
mkdir -p "$build"

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

command -v verilator > /dev/null || fail "missing tool: verilator"
python3 -c "import numpy" 2> /dev/null || fail "missing Python package: numpy"
sources=("$root/rtl/common/dedop_pkg.sv" "$root/rtl/common/sync_bits.sv" "$rtl/tile_gain.sv"
         "$rtl/normalizer.sv" "$rtl/block_writer.sv" "$rtl/buffer_manager.sv" "$rtl/tile_reader.sv"
         "$sdram/sdram_relay.sv" "$sdram/sdram_sender.sv" "$sdram/sdram_port.sv" "$sdram/sdram_channel.sv"
         "$bench/sdram_port_model.sv" "$bench/tb_block_path.sv")
for file in "${sources[@]}" "$bench/gen_cases.py" "$here/make_cases.py"; do
  [ -f "$file" ] || fail "missing file: $file"
done

# ---------------------------------------------------------------------------
# Cases and build
# ---------------------------------------------------------------------------
rm -rf "$build/cases"
(cd "$root" && python3 "$here/make_cases.py" --out "$build/cases" "$@") > "$build/cases.log" 2>&1 \
  || { tail -n 3 "$build/cases.log"; fail "FAIL cases, see $build/cases.log"; }
cases=$(sed -n 's/^\([a-z_0-9]*\): .*/\1/p' "$build/cases.log")
[ -n "$cases" ] || fail "FAIL no cases written, see $build/cases.log"

rm -rf "$build/obj"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" --top-module tb_block_path "${sources[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$build/build.log"; fail "FAIL build, see $build/build.log"; }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
seed=1
for name in $cases; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
  ( timeout 600 "$build/obj/Vtb_block_path" +case="$build/cases/$name" +verilator+seed+$seed \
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
  echo "$name: $line"
  grep -E "^FAIL" "$log" | head -n 12 | sed 's/^/  /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
