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
jobs=${JOBS:-2}
mkdir -p "$build"

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

command -v verilator > /dev/null || fail "missing tool: verilator"
python3 -c "import numpy" 2> /dev/null || fail "missing Python package: numpy"
sdram=${SDRAM_DIR:-$root/rtl/sdram}
sources=("$root/rtl/common/dedop_pkg.sv" "$root/rtl/common/sync_bits.sv" "$rtl/tile_gain.sv"
         "$rtl/normalizer.sv" "$rtl/block_writer.sv" "$rtl/mask_store.sv" "$rtl/buffer_manager.sv" "$rtl/tile_reader.sv"
         "$sdram/sdram_relay.sv" "$sdram/sdram_sender.sv" "$sdram/sdram_port.sv" "$sdram/sdram_channel.sv"
         "$tb/sdram_port_model.sv" "$tb/tb_block_path.sv")
for file in "${sources[@]}" "$root/model/__init__.py" "$root/model/scenario.py" "$tb/gen_cases.py"; do
  [ -f "$file" ] || fail "missing file: $file"
done

# ---------------------------------------------------------------------------
# Cases and builds
# ---------------------------------------------------------------------------
rm -rf "$build/cases"
(cd "$root" && python3 "$tb/gen_cases.py" --out "$build/cases" "$@") > "$build/cases.log" 2>&1 \
  || { tail -n 3 "$build/cases.log"; fail "FAIL cases, see $build/cases.log"; }
runs=$(sed -n 's/^\([a-z_0-9]*\): .*, builds \([0-9 ]*\)$/\1 \2/p' "$build/cases.log")
[ -n "$runs" ] || fail "FAIL no cases written, see $build/cases.log"

# Builds 0 and 1 are FIELD_UPGRADE 0 and 1 with the testbench's mask store,
# build 2 the upgrade with the RTL mask store. Each is made only if a case
# needs it.
passed=0
failed=0
built=()
for upgrade in 0 1 2; do
  grep -qE "^[a-z_0-9]+( [0-9])* $upgrade( |$)" <<< "$runs" || continue
  rm -rf "$build/obj_$upgrade"
  if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
       -GFIELD_UPGRADE=$(( upgrade > 0 )) $([ "$upgrade" -eq 2 ] && echo +define+MASK_STORE_RTL) \
       --Mdir "$build/obj_$upgrade" --top-module tb_block_path "${sources[@]}" > "$build/build_$upgrade.log" 2>&1; then
    built+=("$upgrade")
  else
    grep -m 5 "%Error" "$build/build_$upgrade.log"
    echo "FAIL build $upgrade, see $build/build_$upgrade.log"
    failed=$((failed + 1))
  fi
done

# ---------------------------------------------------------------------------
# Runs, at most $jobs at a time
# ---------------------------------------------------------------------------
# A case runs in a few seconds. One that hangs is stopped after 90 s and
# fails for want of its result line. Each case keeps the seed of its place
# in the list at every build, and its runs at builds 1 and 2 log as
# <case>_upgrade and <case>_store.
runs_of() {
  local seed=0
  while read -r name builds; do
    seed=$((seed + 1))
    for upgrade in $builds; do
      label=$name
      [ "$upgrade" -eq 1 ] && label=${name}_upgrade
      [ "$upgrade" -eq 2 ] && label=${name}_store
      [[ " ${built[*]} " == *" $upgrade "* ]] && echo "$name $upgrade $label $seed"
    done
  done <<< "$runs"
}

while read -r name upgrade label seed; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
  ( timeout "${CASE_TIMEOUT:-90}" "$build/obj_$upgrade/Vtb_block_path" +case="$build/cases/$name" +verilator+seed+$seed \
      > "$build/$label.log" 2>&1; echo $? > "$build/$label.rc" ) &
done < <(runs_of)
wait

while read -r name upgrade label seed; do
  log=$build/$label.log
  rc=$(cat "$build/$label.rc" 2> /dev/null || echo 1)
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL $label: exit $rc, no result line, see $log"; tail -n 5 "$log"
    failed=$((failed + 1)); continue
  fi
  read -r p _ f _ <<< "$line"
  passed=$((passed + p)); failed=$((failed + f))
  [ "$rc" -eq 0 ] || [ "$f" -gt 0 ] || { echo "FAIL $label: exit $rc"; failed=$((failed + 1)); }
  echo "$label: $line"
  if [ "$f" -gt 0 ] || [ "$rc" -ne 0 ]; then
    grep -E "^FAIL" "$log" | head -n 12 | sed 's/^/  /'
  fi
done < <(runs_of)

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
