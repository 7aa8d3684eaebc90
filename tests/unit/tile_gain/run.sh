#!/usr/bin/env bash
# ============================================================================
# run.sh
# Tile gain and normalizer unit test in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/tile_gain}
rtl=${RTL_DIR:-$root/rtl/block}
tb=$root/tests/unit/tile_gain
mkdir -p "$build"

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

command -v verilator > /dev/null || fail "missing tool: verilator"
python3 -c "import numpy" 2> /dev/null || fail "missing Python package: numpy"
for file in "$root/rtl/common/dedop_pkg.sv" "$rtl/tile_gain.sv" "$rtl/normalizer.sv" \
            "$root/model/__init__.py" "$root/model/normalize.py" "$tb/tb_tile_gain.sv" "$tb/gen_vectors.py"; do
  [ -f "$file" ] || fail "missing file: $file"
done

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------
rm -rf "$build/vec"
(cd "$root" && python3 "$tb/gen_vectors.py" --out "$build/vec") > "$build/vec.log" 2>&1 \
  || { tail -n 3 "$build/vec.log"; fail "FAIL vectors, see $build/vec.log"; }

# ---------------------------------------------------------------------------
# Release 1.0 and field upgrade builds
# ---------------------------------------------------------------------------
passed=0
failed=0
for upgrade in 0 1; do
  obj=$build/obj_$upgrade
  log=$build/run_$upgrade.log
  rm -rf "$obj"
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
         --Mdir "$obj" --top-module tb_tile_gain -GFIELD_UPGRADE=$upgrade \
         "$root/rtl/common/dedop_pkg.sv" "$rtl/tile_gain.sv" "$rtl/normalizer.sv" \
         "$tb/tb_tile_gain.sv" > "$build/build_$upgrade.log" 2>&1; then
    grep -m 5 "%Error" "$build/build_$upgrade.log"
    echo "FAIL build at FIELD_UPGRADE=$upgrade, see $build/build_$upgrade.log"
    failed=$((failed + 1))
    continue
  fi

  timeout 300 "$obj/Vtb_tile_gain" +vec="$build/vec" +verilator+seed+5 > "$log" 2>&1
  rc=$?
  grep -E "^(PASS|FAIL|loaded)" "$log" | head -n 30 | sed "s/^/FIELD_UPGRADE=$upgrade: /"
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL run at FIELD_UPGRADE=$upgrade: exit $rc, no result line, see $log"
    failed=$((failed + 1))
    continue
  fi
  read -r p _ f _ <<< "$line"
  if [ "$rc" -ne 0 ] && [ "$f" -eq 0 ]; then
    echo "FAIL run at FIELD_UPGRADE=$upgrade: exit $rc"
    f=1
  fi
  passed=$((passed + p))
  failed=$((failed + f))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
