#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Full-size place and route on one seed
# ============================================================================
# usage: flow/pnr.sh SEED [PLACER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# seed 1 is the committed seed of the release runs
seed=${1:-1}
placer=${2:-static}
synth=${SYNTH:-build/synth}/dedop_top.json
out=${PNR:-build/pnr}/seed$seed
mkdir -p "$out"

[ -f "$synth" ] || { echo "pnr: $synth missing, run make synth" >&2; exit 1; }

stamp=$( (cat "$synth" constraints/dedop.lpf flow/pnr.sh flow/floorplan.py; nextpnr-ecp5 --version 2>&1; echo "$seed $placer") \
         | sha256sum | cut -c1-16)

# A kept run gives the outcome that it was recorded with, and the check of
# the global clock nets runs again.
if [ "$(cat "$out/inputs.sha" 2>/dev/null)" = "$stamp" ] && [ -f "$out/result" ]; then
  result=$(cat "$out/result")
  echo "pnr: inputs unchanged ($stamp), keeping $out, recorded exit $result"
  python3 tools/pnr_report.py "$out" || exit 1
  exit "$result"
fi
rm -f "$out/inputs.sha" "$out/result" "$out/exit" "$out/seconds" "$out/report.json" "$out/routed.json" \
      "$out/dedop_top.config" "$out/dedop_top.bit" "$out/ecppack.exit" "$out/summary.txt" \
      "$out/placement.tsv" "$out/placement.png" "$out/floorplan.txt"

# place and route
start=$(date +%s)
set +e
# A run that has not routed in 90 minutes is stopped and reported failed.
# The global clock buffers are instantiated in the RTL, and nextpnr's
# promotion then only marks their nets global. With promotion off, its
# router stops on the global nets that it did not mark itself.
PLACEMENT_OUT=$out/placement.tsv FLOORPLAN_OUT=$out/floorplan.txt timeout "${PNR_TIMEOUT:-5400}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth" --lpf constraints/dedop.lpf --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
  --seed "$seed" --placer "$placer" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/dedop_top.config" \
  -l "$out/pnr.log" > /dev/null 2>&1
status=$?
set -e
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "$status" > "$out/exit"

# bitstream, only from a routed design
if [ -f "$out/dedop_top.config" ]; then
  ecppack --compress "$out/dedop_top.config" "$out/dedop_top.bit" > "$out/ecppack.log" 2>&1 \
    && echo 0 > "$out/ecppack.exit" || echo 1 > "$out/ecppack.exit"
else
  echo "no config" > "$out/ecppack.exit"
fi

[ -f "$out/placement.tsv" ] && python3 tools/placement_png.py "$out/placement.tsv" "$out/placement.png"

# The outcome is recorded with the stamp, after every check of the run.
report=0
python3 tools/pnr_report.py "$out" || report=1
result=$status
[ "$result" -eq 0 ] && [ "$(cat "$out/ecppack.exit")" != 0 ] && result=1
[ "$result" -eq 0 ] && result=$report
echo "$result" > "$out/result"
echo "$stamp" > "$out/inputs.sha"
exit "$result"
