#!/usr/bin/env bash
# ============================================================================
# run.sh
# RGMII receive FIFO unit test in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/rgmii_rx
build=${BUILD_DIR:-$root/build/unit/rgmii_rx}
rtl=${ETH_RTL:-$root/rtl/eth}
mkdir -p "$build"

fail() { echo "$1"; echo "0 passed, 1 failed"; exit 1; }

command -v verilator > /dev/null || fail "missing tool: verilator"
sources=("$root/rtl/common/dedop_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/reset_sync.sv"
         "$root/rtl/common/async_fifo.sv" "$rtl/eth_pkg.sv" "$rtl/rgmii_rx.sv"
         "$root/sim/ecp5/IDDRX1F.sv" "$root/sim/ecp5/DELAYG.sv"
         "$root/tests/unit/eth/tb_eth_pkg.sv" "$root/tests/unit/eth/rgmii_phy.sv" "$here/tb_rgmii_rx.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing file: $file"
done

if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
     --Mdir "$build/obj" --top-module tb_rgmii_rx "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  fail "FAIL build, see $build/build.log"
fi

timeout 300 "$build/obj/Vtb_rgmii_rx" > "$build/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$build/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -n 1)
[ -n "$summary" ] || fail "FAIL no result line (exit $status), see $build/run.log"
echo "$summary"
[ $status -eq 0 ] && [ "$(echo "$summary" | awk '{print $3}')" = 0 ]
