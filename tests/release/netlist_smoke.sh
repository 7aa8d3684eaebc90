#!/usr/bin/env bash
# ============================================================================
# netlist_smoke.sh
# Top-level smoke case on the synthesized netlist
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RELEASE_BUILD_DIR:-$root/build/release}/netlist
case_name=${1:-tones_edges}

passed=0; failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

for tool in yosys yosys-config verilator python3 timeout; do
  command -v "$tool" > /dev/null || { fail "missing tool: $tool"; finish; }
done

cd "$root"
rm -rf "$out"
mkdir -p "$out/primitives"
library=$(yosys-config --datdir)/ecp5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Same elaboration and mapping as flow/synth.tcl, at 4,096 channels and with
# the short clock-stable count, PHY reset and status poll of the top-level
# testbench.
files=$(sed -e 's/#.*//' rtl/files.f | tr '\n' ' ')
if ! yosys -q -l "$out/synth.log" -p "
  read_slang -v $library/cells_bb.v sim/ecp5/DP16KD.sv sim/ecp5/BB.sv sim/ecp5/OFS1P3DX.sv \
    sim/ecp5/IFS1P3DX.sv $files --top dedop_top -G CHANNELS=4096 -G STABLE_CYCLES=50 \
    -G PHY_RESET_CYCLES=1250 -G PHY_POLL_CYCLES=6250
  hierarchy -check -top dedop_top
  synth_ecp5 -nowidelut -top dedop_top
  tee -o $out/stat.txt stat
  write_verilog -noattr $out/dedop_top_netlist.v" > "$out/synth.out" 2>&1
then
  tail -n 5 "$out/synth.out"
  fail "synthesis, see $out/synth.log"
  finish
fi
pass "synthesis at 4,096 channels ($(grep -c '^ *TRELLIS_FF ' "$out/dedop_top_netlist.v") TRELLIS_FF, $(grep -c '^ *LUT4 ' "$out/dedop_top_netlist.v") LUT4)"

# ----------------------------------------------------------------------------
# Primitive models
# ----------------------------------------------------------------------------
# primitives.py adds the netlist's extra parameters to copies of the
# project's models and writes the block RAM wrapper and the multiplier.
project_models=()
for cell in CLKDIVF DCCA DELAYF DELAYG ECLKSYNCB EHXPLLL IDDRX1F IDDRX2F ODDRX1F USRMCLK; do
  project_models+=("sim/ecp5/$cell.sv")
done

if ! python3 tests/release/primitives.py "$out/dedop_top_netlist.v" "$out/primitives" \
     "$library/cells_bb.v" "${project_models[@]}"; then
  fail "primitive models"
  finish
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# TRELLIS_IO, BB and DP16KD go ahead of cells_sim.v, whose own modules of
# those names are then dropped as duplicates. The netlist gives about 100 MB of C++,
# so it is compiled at -O1, and its one-time setup code at -O0, to keep the
# build time near that of the run.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
     -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
     --top-module tb_netlist +incdir+"$library" --Mdir "$out/obj" -o sim -j "${JOBS:-3}" \
     rtl/common/dedop_pkg.sv tests/release/TRELLIS_IO.sv sim/ecp5/BB.sv "$out/primitives/DP16KD.sv" \
     "$out/primitives/DP16KD_PROJECT.sv" tests/release/DP16KD_X36.sv "$out/dedop_top_netlist.v" \
     "$library/cells_sim.v" "$out/primitives/MULT18X18D.v" "${project_models[@]/#sim\/ecp5/$out/primitives}" \
     sim/models/*.sv tests/top/phy_model.sv tests/release/tb_netlist.sv > "$out/build.log" 2>&1
then
  grep -m 10 "%Error" "$out/build.log"
  fail "Verilator build of the netlist, see $out/build.log"
  finish
fi
pass "Verilator build of the netlist"

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------
case_dir=$out/$case_name
if ! python3 -m model case "$case_name" --out "$case_dir" --channels 4096 > "$case_dir.model.log" 2>&1; then
  fail "model for $case_name, see $case_dir.model.log"
  finish
fi

start=$SECONDS
timeout 7200 "$out/obj/sim" +stimulus="$case_dir/stimulus.txt" +expected="$case_dir/expected.hex" \
  +drain_us=1000 +limit_us=30000 > "$out/$case_name.log" 2>&1
rc=$?
grep -E '^(PASS|FAIL|MISMATCH|  expected|  got|rgmii:)' "$out/$case_name.log" | head -n 40 | sed 's/^/     /'
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$case_name.log" | tail -n 1)
if [ $rc -eq 0 ] && [ -n "$line" ] && [ "$(echo "$line" | awk '{print $3}')" = 0 ] &&
   grep -q '^PASS records over RGMII equal the model' "$out/$case_name.log"; then
  pass "$case_name on the netlist ($line, $((SECONDS - start)) s)"
else
  fail "$case_name on the netlist (exit $rc, ${line:-no result line}, $((SECONDS - start)) s), see $out/$case_name.log"
fi
finish
