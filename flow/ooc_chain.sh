#!/usr/bin/env bash
# ============================================================================
# ooc_chain.sh
# Out-of-context timing of the chain matcher
# ============================================================================
# usage: flow/ooc_chain.sh [SEED...]   (default seeds 1 2 3, at 160 MHz)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seeds=("${@:-1 2 3}")
status=0

for seed in ${seeds[*]}; do
  echo "seed $seed"
  bash "$root/flow/ooc.sh" chain_matcher 160 "$seed" "$root/rtl/core/chain_matcher.sv" || status=1
done
exit $status
