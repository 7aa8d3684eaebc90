#!/usr/bin/env bash
# ============================================================================
# run.sh
# Link receiver unit test
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/link_rx
out=${BUILD_DIR:-$root/build/unit/link_rx}
mkdir -p "$out"
out=$(cd "$out" && pwd)

passed=0; failed=0
fail() { echo "FAIL: $*"; failed=$((failed + 1)); }

# sources
sources=(rtl/common/dedop_pkg.sv)
for file in rtl/common/*.sv rtl/link/*.sv; do
  [ "$file" = rtl/common/dedop_pkg.sv ] || sources+=("$file")
done
sources+=(sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv sim/ecp5/DCCA.sv sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv
          sim/models/channelizer_link.sv tests/unit/link_rx/tb_link_rx.sv)
for file in "${sources[@]}" rtl/link/link_rx.sv; do
  [ -f "$root/$file" ] || { fail "missing $file"; echo "$passed passed, $failed failed"; exit 1; }
done

# build, one model per row length
cd "$root"
for channels in 1024 4096; do
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_rx \
       -GCHANNELS=$channels --Mdir "$out/obj_$channels" -o sim "${sources[@]}" > "$out/build_$channels.log" 2>&1; then
    tail -n 20 "$out/build_$channels.log"
    fail "build, see $out/build_$channels.log"
    echo "$passed passed, $failed failed"; exit 1
  fi
done

# runs: scenario, seed, ppm, five lane skews in ps, further plusargs. The
# training runs flip bits at fixed training words, so their lanes carry no
# skew.
runs=(
  "clean           1    0      0    0    0    0    0"
  "clean           2  100      0  400 1100 2500 7500"
  "clean           3 -100   9000    0 3000 5000 1250"
  "clean           6    0      0    0    0 1300    0"
  "errors          4   50      0 2500    0 1300    0"
  "errors          7  -50      0    0    0    0    0"
  "loss            5  -30    300    0  700    0 2600"
  "loss            8   80      0    0    0    0    0"
  "case:link_loss  9   20    600 2100  100 4000    0"
  "case:crc_error 10  -70      0    0    0    0    0"
  "clean          11    0      0    0    0    0    0  +sdram_reset_at_us=40 +sdram_reset_ns=3000"
  "clean          12   30    200    0  900    0    0  +link_reset_at_us=45 +link_reset_ns=2000"
  "errors         13    0      0    0    0    0    0  +sdram_reset_at_us=50 +sdram_reset_ns=500 +link_reset_at_us=90"
  "training       14    0      0    0    0    0    0"
  "training       15   60      0    0    0    0    0"
  "clean          16  100      0    0    0    0 1250"
  "clean          17  100   1250  600 1250 2500 1525  +link_reset_at_us=45 +link_reset_ns=2000"
)

for run in "${runs[@]}"; do
  read -r scenario seed ppm s0 s1 s2 s3 s4 extra <<< "$run"
  name=${scenario#case:}_$seed
  if ! channels=$(python3 "$here/make_stimulus.py" "$scenario" --seed "$seed" --out "$out/$name" 2> "$out/$name.gen.log"); then
    fail "$name: stimulus, see $out/$name.gen.log"; continue
  fi
  if [ ! -x "$out/obj_$channels/sim" ]; then
    fail "$name: no model built for $channels channels"; continue
  fi
  timeout 1200 "$out/obj_$channels/sim" +stimulus="$out/$name/stimulus.txt" +expected="$out/$name/expected.txt" \
    +ppm="$ppm" +skew0="$s0" +skew1="$s1" +skew2="$s2" +skew3="$s3" +skew4="$s4" +timeout_us=20000 ${extra:-} \
    > "$out/$name.log" 2>&1
  rc=$?
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1)
  if [ $rc -ne 0 ] || [ -z "$line" ]; then
    fail "$name: exit $rc, no result line, see $out/$name.log"; tail -n 5 "$out/$name.log"; continue
  fi
  checks_passed=${line%% passed*}
  checks_failed=$(echo "$line" | sed -E 's/.* ([0-9]+) failed/\1/')
  if [ "$checks_failed" -eq 0 ] && [ "$checks_passed" -gt 0 ]; then
    echo "PASS: $name ($line)"; passed=$((passed + 1))
  else
    fail "$name ($line)"; grep -E '^FAIL' "$out/$name.log" | head -n 5
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
