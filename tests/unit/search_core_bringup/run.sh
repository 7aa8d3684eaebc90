#!/usr/bin/env bash
# ============================================================================
# run.sh
# Hit finder and search core bring-up tests
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/search_core_bringup
build=${BUILD_DIR:-$root/build/unit/search_core/bringup}
core=${CORE_RTL:-$root/rtl/core}
mkdir -p "$build"

passed=0
failed=0

fail() { echo "$1"; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
for file in "$root/rtl/common/dedop_pkg.sv" "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$core/search_core.sv" \
            "$root/rtl/core/taylor_engine.sv" "$here/tb_hit_finder.sv" "$here/tb_search_core.sv" \
            "$here/shear_reader_model.sv" "$here/hit_finder_vectors.py"; do
  [ -f "$file" ] || fail "missing file: $file"
done

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# run NAME TOP [verilator options] -- FILES
run() {
  local name=$1 top=$2; shift 2
  [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ] && return
  local options=()
  while [ "$1" != "--" ]; do options+=("$1"); shift; done
  shift
  local dir=$build/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
       --Mdir "$dir/obj" --top-module "$top" "${options[@]}" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: verilator build, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi
  # registers and RAMs start random, as after a reset in mid-traffic
  timeout 1200 "$dir/obj/V$top" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" > "$dir/run.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/run.log" | tail -n 1)
  grep -E "^FAIL" "$dir/run.log" | head -n 5
  if [ $status -eq 0 ] && [ -n "$summary" ] && [ "$(echo "$summary" | awk '{print $3}')" = "0" ]; then
    echo "pass $name: $summary"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, ${summary:-no summary line}"
    failed=$((failed + 1))
  fi
}

# ONLY=NAME runs one search core run alone
if [ -z "${ONLY:-}" ]; then

# hit finder against the per-start brute force
if python3 "$here/hit_finder_vectors.py" --out "$build/vectors" --seed "${SEED:-1}" \
     > "$build/vectors.log" 2>&1; then
  cat "$build/vectors.log"
  run hit_finder tb_hit_finder \
    -GSTIM="\"$build/vectors/stim.txt\"" -GEXPECTED="\"$build/vectors/expected.txt\"" \
    -GSEED="${SEED:-1}" -- \
    "$root/rtl/common/dedop_pkg.sv" "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$here/tb_hit_finder.sv"
else
  echo "FAIL hit_finder: vector generation, see $build/vectors.log"
  failed=$((failed + 1))
fi

# the same in Icarus, four-state, so the unwritten RAM words read as X
if command -v iverilog > /dev/null && [ -f "$build/vectors/stim.txt" ]; then
  dir=$build/hit_finder_icarus
  mkdir -p "$dir"
  if iverilog -g2012 -o "$dir/tb" -P tb_hit_finder.STIM="\"$build/vectors/stim.txt\"" \
       -P tb_hit_finder.EXPECTED="\"$build/vectors/expected.txt\"" \
       "$root/rtl/common/dedop_pkg.sv" "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$here/tb_hit_finder.sv" \
       > "$dir/build.log" 2>&1; then
    timeout 1200 vvp -n "$dir/tb" > "$dir/run.log" 2>&1
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/run.log" | tail -n 1)
    grep -E "^FAIL" "$dir/run.log" | head -n 5
    if [ -n "$summary" ] && [ "$(echo "$summary" | awk '{print $3}')" = "0" ]; then
      echo "pass hit_finder_icarus: $summary"
      passed=$((passed + 1))
    else
      echo "FAIL hit_finder_icarus: ${summary:-no summary line}"
      failed=$((failed + 1))
    fi
  else
    echo "FAIL hit_finder_icarus: iverilog build, see $dir/build.log"
    failed=$((failed + 1))
  fi
else
  echo "FAIL hit_finder_icarus: missing iverilog or vectors"
  failed=$((failed + 1))
fi

# the monitor must flag columns repeated against the input contract
if python3 "$here/hit_finder_vectors.py" --repeats --out "$build/repeats" --seed "${SEED:-1}" \
     > "$build/repeats.log" 2>&1; then
  dir=$build/repeat_check
  mkdir -p "$dir"
  if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" \
       --top-module tb_hit_finder -GSTIM="\"$build/repeats/stim.txt\"" \
       -GEXPECTED="\"$build/repeats/expected.txt\"" -GSEED="${SEED:-1}" \
       "$root/rtl/common/dedop_pkg.sv" "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$here/tb_hit_finder.sv" \
       > "$dir/build.log" 2>&1; then
    timeout 1200 "$dir/obj/Vtb_hit_finder" +verilator+error+limit+1000000 > "$dir/run.log" 2>&1
    made=$(grep -oE "[0-9]+ repeated columns" "$build/repeats.log" | awk '{print $1}')
    seen=$(grep -oE "[0-9]+ repeated columns$" "$dir/run.log" | awk '{print $1}')
    if [ -n "$made" ] && [ "$made" != "0" ] && [ "$made" = "$seen" ]; then
      echo "pass repeat_check: $seen of $made repeated columns flagged"
      passed=$((passed + 1))
    else
      echo "FAIL repeat_check: ${seen:-no} of ${made:-no} repeated columns flagged, see $dir/run.log"
      failed=$((failed + 1))
    fi
  else
    echo "FAIL repeat_check: verilator build, see $dir/build.log"
    failed=$((failed + 1))
  fi
else
  echo "FAIL repeat_check: vector generation, see $build/repeats.log"
  failed=$((failed + 1))
fi

fi

# search core record order, with a fast and a slow record FIFO, and with
# slot returns that wait longer than a tile
for drain in 50 2; do
  run search_core_drain$drain tb_search_core -GDRAIN_PERCENT=$drain -GSEED="${SEED:-1}" -- \
    "$root/rtl/common/dedop_pkg.sv" "$here/shear_reader_model.sv" "$root/rtl/core/taylor_engine.sv" \
    "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$core/search_core.sv" "$here/tb_search_core.sv"
done
run search_core_free_wait tb_search_core -GFREE_WAIT=20000 -GSEED="${SEED:-1}" -- \
  "$root/rtl/common/dedop_pkg.sv" "$here/shear_reader_model.sv" "$root/rtl/core/taylor_engine.sv" \
  "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$core/search_core.sv" "$here/tb_search_core.sv"

# eth and sdram resets around the mark of a block whose hits were dropped
run search_core_resets tb_search_core -GRESETS=1 -GSEED="${SEED:-1}" -- \
  "$root/rtl/common/dedop_pkg.sv" "$here/shear_reader_model.sv" "$root/rtl/core/taylor_engine.sv" \
  "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$core/search_core.sv" "$here/tb_search_core.sv"

# the same with the project's shear reader
if [ -f "$root/rtl/core/shear_reader.sv" ]; then
  run search_core_shear_reader tb_search_core -GDRAIN_PERCENT=2 -GREAD_LATENCY=2 -GSEED="${SEED:-1}" -- \
    "$root/rtl/common/dedop_pkg.sv" "$root/rtl/core/shear_reader.sv" "$root/rtl/core/taylor_engine.sv" \
    "$root/sim/ecp5/DP16KD.sv" "$core/hit_finder.sv" "$core/search_core.sv" "$here/tb_search_core.sv"
else
  echo "FAIL search_core_shear_reader: missing rtl/core/shear_reader.sv"
  failed=$((failed + 1))
fi

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL no run named ${ONLY:-}"
  failed=1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
