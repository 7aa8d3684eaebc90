#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Synthesis, skipped when its inputs are unchanged
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/synth}
channels=${CHANNELS:-262144}
upgrade=${FIELD_UPGRADE:-0}
mkdir -p "$out"

files=$(sed -e 's/#.*//' rtl/files.f)
stamp=$( (echo "$channels $upgrade"; yosys -V; cat flow/synth.tcl rtl/files.f $files sim/ecp5/DP16KD.sv sim/ecp5/BB.sv sim/ecp5/OFS1P3DX.sv sim/ecp5/IFS1P3DX.sv) | sha256sum | cut -c1-16)

if [ -f "$out/dedop_top.json" ] && [ "$(cat "$out/inputs.sha" 2>/dev/null)" = "$stamp" ]; then
  echo "synth: inputs unchanged ($stamp), keeping $out/dedop_top.json"
  exit 0
fi

rm -f "$out/inputs.sha"
CHANNELS=$channels FIELD_UPGRADE=$upgrade OUT=$out CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v \
  yosys -l "$out/synth.log" -c flow/synth.tcl > /dev/null
echo "$stamp" > "$out/inputs.sha"
