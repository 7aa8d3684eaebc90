#!/usr/bin/env bash
# ============================================================================
# ooc_core.sh
# Search core with its tile buffer, out of context
# ============================================================================
# usage: [FIELD_UPGRADE=1] flow/ooc_core.sh [SEED...]
#        (default seeds 1 2 3, run side by side, release 1.0 core)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
upgrade=${FIELD_UPGRADE:-0}
out=$root/build/ooc/search_core_tiles
[ "$upgrade" = 1 ] && out=$root/build/ooc/search_core_tiles_upgrade
mkdir -p "$out"
seeds=(1 2 3)
[ $# -gt 0 ] && seeds=("$@")

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
files=(
  "$root/rtl/common/dedop_pkg.sv"
  "$root/sim/ecp5/DP16KD.sv"
  "$root/rtl/core/tile_buffer.sv"
  "$root/rtl/core/shear_reader.sv"
  "$root/rtl/core/taylor_engine.sv"
  "$root/rtl/core/hit_finder.sv"
)
[ "$upgrade" = 1 ] && files+=("$root/rtl/core/chain_matcher.sv")
files+=(
  "$root/rtl/core/search_core.sv"
  "$root/flow/search_core_tiles.sv"
)

yosys -q -l "$out/synth.log" -p "read_slang ${files[*]} --top search_core_tiles \
  -G FIELD_UPGRADE=$upgrade; \
  synth_ecp5 -nowidelut -top search_core_tiles -json $out/search_core_tiles.json; stat" > /dev/null \
  || { echo "ooc_core: synthesis failed, see $out/synth.log"; exit 1; }

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The static placer does not spread the 67 block RAMs out of context (its
# RAM overlap stayed at 46 % after 4,000 iterations), so the heap placer is
# used here. 160 MHz is a third above core_clk and applies to wr_clk too.
freq=160

for seed in "${seeds[@]}"; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/search_core_tiles.json" --freq "$freq" --seed "$seed" --placer heap \
    --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
failed=0
for seed in "${seeds[@]}"; do
  figure=$(grep -E "Max frequency for clock +'\\\$glbnet\\\$clk'|Max frequency for clock +'clk'" \
           "$out/pnr_$seed.log" | tail -n 1)
  if [ -z "$figure" ]; then
    echo "ooc_core: seed $seed gave no core clock figure, see $out/pnr_$seed.log"
    failed=1
    continue
  fi
  echo "seed $seed: ${figure#Info: }"
  echo "$figure" | grep -q "PASS" || failed=1
done
exit $failed
