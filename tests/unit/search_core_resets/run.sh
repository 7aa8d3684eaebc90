#!/usr/bin/env bash
# ============================================================================
# run.sh
# Search core eth and sdram resets, from the bring-up bench
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
ONLY=search_core_resets BUILD_DIR=${BUILD_DIR:-$root/build/unit/search_core_resets} \
  exec bash "$root/tests/unit/search_core_bringup/run.sh"
