#!/usr/bin/env bash
# ============================================================================
# run.sh
# Mask page handoff testbench in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/mask_handoff
build=${BUILD_DIR:-$root/build/unit/mask_handoff}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

full=0
if [ "${1:-}" = "--full" ]; then full=1; elif [ -n "${1:-}" ]; then fail "unknown option: $1"; fi

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done

sources=("$rtl/common/dedop_pkg.sv" "$rtl/common/sync_bits.sv" "$rtl/common/toggle_xfer.sv"
         "$rtl/common/mask_pages.sv" "$rtl/eth/eth_pkg.sv" "$rtl/eth/reg_bank.sv"
         "$rtl/block/mask_store.sv" "$root/sim/ecp5/DP16KD.sv")
for file in "${sources[@]}" "$here/tb_mask_handoff.sv"; do
  [ -f "$file" ] || fail "missing file: $file"
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The 4096-bit mask arrays expand into one C++ file of about 180 MB. It is
# compiled at -O0, which builds in about half the time of -Os.
if ! verilator --binary --timing -O2 -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
     --Mdir "$build/obj" --top-module tb_mask_handoff \
     "${sources[@]}" "$here/tb_mask_handoff.sv" > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log"
  fail "FAIL build, see $build/build.log"
fi

# ---------------------------------------------------------------------------
# Runs: name, scenario, seed, options
# ---------------------------------------------------------------------------
# S17 and S23 need a copy longer than the page write of the next commit, so
# they also run with sdram_clk at 40 MHz, which opens that window. At the
# real clocks no commit can wait behind a word in flight.
runs_ci=(
  "registers      registers  1"
  "s17_slow       s17        3  +sdram_period=25000"
  "sweep_short    sweep      5  +sdram_period=25000 +points=200"
  "s20_short      s20        6  +points=48"
  "s22            s22        7"
  "s23_slow       s23        9  +sdram_period=25000"
  "random_short   random    10  +points=20"
)
runs_full=(
  "registers      registers  1"
  "s17            s17        2"
  "s17_slow       s17        3  +sdram_period=25000"
  "sweep          sweep      4"
  "sweep_slow     sweep      5  +sdram_period=25000 +points=260"
  "s20            s20        6"
  "s22            s22        7"
  "s23            s23        8"
  "s23_slow       s23        9  +sdram_period=25000"
  "random         random    10"
  "random_slow    random    11  +sdram_period=25000 +points=40"
)
if [ "$full" -eq 1 ]; then runs=("${runs_full[@]}"); else runs=("${runs_ci[@]}"); fi
runs_selected=()
for run in "${runs[@]}"; do
  read -r name _ <<< "$run"
  if [ -z "${MASK_RUNS:-}" ] || [[ " $MASK_RUNS " == *" $name "* ]]; then runs_selected+=("$run"); fi
done

for run in "${runs_selected[@]}"; do
  read -r name scenario seed options <<< "$run"
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/Vtb_mask_handoff" +scenario=$scenario +verilator+seed+$seed \
    +verilator+rand+reset+2 ${options:-} > "$build/$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do sleep 1; done
done
wait

passed=0
failed=0
for run in "${runs_selected[@]}"; do
  read -r name scenario _ <<< "$run"
  log=$build/$name.log
  summary=$(grep -E "^scenario $scenario: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -n "$summary" ] && [[ "$summary" == *" 0 failed" ]]; then
    echo "PASS $name: ${summary#scenario $scenario: }"
    passed=$((passed + 1))
  else
    echo "FAIL $name: ${summary:-no summary line}, see $log"
    grep -E "^FAIL|%Error" "$log" | head -n 12 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
