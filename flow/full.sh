#!/usr/bin/env bash
# ============================================================================
# full.sh
# Every full-size result from committed files
# ============================================================================
# usage: flow/full.sh [SEEDS...]   (default seeds 1 2 3 4, seed 1 committed)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
seeds=${*:-1 2 3 4}
committed=1
out=build/full
mkdir -p "$out"
status=0

step() {
  local name=$1; shift
  local start=$SECONDS rc
  "$@" > "$out/$name.log" 2>&1
  rc=$?
  echo "$name $rc $((SECONDS - start))" >> "$out/steps.txt"
  [ $rc -eq 0 ] || status=1
}

rm -f "$out/steps.txt"
git rev-parse --short HEAD > "$out/commit.txt" 2>/dev/null || echo "no git checkout" > "$out/commit.txt"
git status --porcelain --untracked-files=no > "$out/worktree.txt" 2>/dev/null

# ----------------------------------------------------------------------------
# Synthesis, then place and route on every seed, release 1.0 and 1.1
# ----------------------------------------------------------------------------
step synth env CHANNELS=262144 FIELD_UPGRADE=0 OUT=build/synth bash flow/synth.sh
python3 tools/synth_report.py build/synth/stat.txt > "$out/synth_summary.txt" 2>&1 || status=1
step synth_upgrade env CHANNELS=262144 FIELD_UPGRADE=1 OUT=build/synth_upgrade bash flow/synth.sh
python3 tools/synth_report.py build/synth_upgrade/stat.txt > "$out/synth_upgrade_summary.txt" 2>&1 || status=1

for seed in $seeds; do
  step "pnr_seed$seed" bash flow/pnr.sh "$seed" &
  step "pnr_upgrade_seed$seed" env SYNTH=build/synth_upgrade PNR=build/pnr_upgrade bash flow/pnr.sh "$seed" &
done

# ----------------------------------------------------------------------------
# Simulation and models meanwhile
# ----------------------------------------------------------------------------
# The full-length run streams three full-size blocks with drifting clocks
# and takes hours, so it starts first and is waited for last.
step top_full_length bash tests/top/run.sh --full --blocks 3 --jobs 4 --link-ppm +100 --rx-ppm -100 \
  --skew 0,600,1200,1900,2500 full_stream &
step top_full_length_upgrade env TOP_BUILD_DIR=build/top_upgrade bash tests/top/run.sh --full --upgrade \
  --blocks 3 --jobs 4 --link-ppm +100 --rx-ppm -100 --skew 0,600,1200,1900,2500 full_stream &

step model_selfcheck python3 -m model selfcheck --channels 262144
step protocol bash model/protocol/run.sh
step coverage bash tests/release/coverage.sh
step netlist_smoke bash tests/release/netlist_smoke.sh
step eth_compare bash tests/release/eth_compare.sh
step four_state bash tests/release/four_state.sh
wait

# ----------------------------------------------------------------------------
# Checks of the routed seeds
# ----------------------------------------------------------------------------
for image in pnr pnr_upgrade; do
  for seed in $seeds; do
    run=build/$image/seed$seed
    name=${image#pnr}_seed$seed
    echo "ecppack$name $(cat "$run/ecppack.exit" 2>/dev/null || echo missing) 0" >> "$out/steps.txt"
    step "crossings$name" python3 tools/crossing_check.py "$run"
    step "hold$name" python3 tools/hold_check.py "$run"
    step "io_budget$name" python3 tools/io_budget.py --label "$(cat "$out/commit.txt"), $image seed $seed" "$run"
  done
done

# The card ships release 1.0 as the golden image and takes release 1.1 as
# its field image.
golden=build/pnr/seed$committed/dedop_top.bit
field=build/pnr_upgrade/seed$committed/dedop_top.bit
step flash_image_build python3 tools/flash_image.py build --field "$field" --golden "$golden" --out "$out/flash.bin"
step flash_image_check python3 tools/flash_image.py check "$out/flash.bin"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
for image in pnr pnr_upgrade; do
  for seed in $seeds; do
    cat "build/$image/seed$seed/summary.txt" 2>/dev/null || { echo "$image seed $seed: no summary"; status=1; }
  done
done
echo
echo "commit $(cat "$out/commit.txt")"
[ -s "$out/worktree.txt" ] && echo "note: tracked files differ from the commit"
awk '{ printf "%-22s %s\n", $1, ($2 == "0" ? "pass" : "FAIL exit " $2) " (" $3 " s)" }' "$out/steps.txt"

# Steps in the background report through steps.txt only.
awk '$2 != "0" { bad = 1 } END { exit bad }' "$out/steps.txt" || status=1
exit $status
