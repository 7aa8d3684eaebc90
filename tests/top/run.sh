#!/usr/bin/env bash
# ============================================================================
# run.sh
# Top-level cases in Verilator
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/top
out=${TOP_BUILD_DIR:-$root/build/top}

usage() {
  echo "usage: run.sh [--tap] [--all] [--set NAME] [--full] [--upgrade] [--blocks K] [--jobs N]"
  echo "              [--link-ppm P] [--rx-ppm P] [--skew S0,S1,S2,S3,S4] [--limit-us T]"
  echo "              [--coverage DIR] [case ...]"
  exit 2
}

mode=rgmii
full=0
upgrade_all=0
blocks=0
jobs=3
all=0
selected_set=ci
link_ppm=
rx_ppm=
skew=
coverage=
limit=
names=()
while [ $# -gt 0 ]; do
  case $1 in
    --tap)    mode=tap ;;
    --all)    all=1 ;;
    --set)    selected_set=${2:?}; shift ;;
    --full)   full=1 ;;
    --upgrade) upgrade_all=1 ;;
    --blocks) blocks=${2:?}; shift ;;
    --jobs)   jobs=${2:?}; shift ;;
    --link-ppm) link_ppm=${2:?}; shift ;;
    --rx-ppm)   rx_ppm=${2:?}; shift ;;
    --skew)     skew=${2:?}; shift ;;
    --coverage) coverage=${2:?}; shift ;;
    --limit-us) limit=${2:?}; shift ;;
    -h|--help) usage ;;
    -*)       usage ;;
    *)        names+=("$1") ;;
  esac
  shift
done

passed=0; failed=0
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { fail "missing tool: $tool"; finish; }
done

[ -f "$root/rtl/files.f" ] || { fail "missing rtl/files.f"; finish; }
sources=()
while read -r file _; do
  [ -z "$file" ] || [ "${file#\#}" != "$file" ] && continue
  sources+=("$file")
done < "$root/rtl/files.f"
for file in "${sources[@]}"; do
  [ -f "$root/$file" ] || { fail "missing $file, listed in rtl/files.f"; finish; }
done
models=()
for file in "$root"/sim/ecp5/*.sv "$root"/sim/models/*.sv; do models+=("${file#$root/}"); done
for file in sim/models/channelizer_link.sv sim/models/sdr_sdram.sv sim/models/rgmii_host.sv \
            tests/top/tb_top.sv tests/top/phy_model.sv tests/top/cases.txt \
            tests/top/clocks.txt; do
  [ -f "$root/$file" ] || { fail "missing $file"; finish; }
done

mkdir -p "$out"
cd "$root"
case $mode in
  rgmii) echo "mode: rgmii, records and settings through the RGMII host" ;;
  tap)   echo "mode: tap, records read at the record FIFO write side (no RGMII pass)" ;;
esac

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
if [ $full -eq 1 ]; then channels=262144; else channels=4096; fi
if [ ${#names[@]} -eq 0 ]; then
  while read -r name set _; do
    [ -z "$name" ] || [ "${name#\#}" != "$name" ] && continue
    if [ "$set" = "$selected_set" ] || { [ $all -eq 1 ] && [ "$set" = extended ]; }; then
      names+=("$name")
    fi
  done < "$here/cases.txt"
fi
[ ${#names[@]} -gt 0 ] || { fail "no cases"; finish; }

if [ $full -eq 1 ]; then
  case_dir=$out/full
  drain_us=200000
  limit_us=2000000
else
  case_dir=$out/cases
  drain_us=1000
  limit_us=30000
fi
[ -n "$limit" ] && limit_us=$limit
mkdir -p "$case_dir"

# Line-buffered output shows the progress of a long run in its log.
unbuffered=()
command -v stdbuf > /dev/null && unbuffered=(stdbuf -oL)

# Writes the case's stimulus and expected records, and cuts the stimulus
# after its first K blocks when asked.
prepare() {
  local name=${1%@upgrade} dir=$case_dir/$1
  [ -f "tests/cases/$name.json" ] || { echo "no case definition tests/cases/$name.json"; return 1; }
  python3 -m model case "$name" --out "$dir" --channels "$channels" > "$dir.model.log" 2>&1 || {
    echo "model failed, see $dir.model.log"; return 1; }
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("field_upgrade", 0))' \
    "tests/cases/$name.json" > "$dir/field_upgrade" || { echo "unreadable tests/cases/$name.json"; return 1; }
  [ -s "$dir/stimulus.txt" ] && [ -s "$dir/expected.hex" ] || { echo "model wrote no stimulus"; return 1; }
  if [ "$blocks" -gt 0 ]; then
    awk -v frames=$((32 * blocks)) '
      /^F / { seen++ }
      seen > frames || /^Z/ { print "Z"; exit }
      { print }' "$dir/stimulus.txt" > "$dir/stimulus.cut" && mv "$dir/stimulus.cut" "$dir/stimulus.txt"
  fi
}

# Clock settings of a case from clocks.txt, nominal where the case is not
# listed, and the command-line values over both.
clocks() {
  local name=$1 entry
  entry=$(awk -v name="$name" '$1 == name { print $2, $3, $4","$5","$6","$7","$8; exit }' \
          "$here/clocks.txt")
  [ -n "$entry" ] || entry="0 0 0,0,0,0,0"
  set -- $entry
  echo "${link_ppm:-$1} ${rx_ppm:-$2} ${skew:-$3}"
}

run_case() {
  local name=$1 dir=$case_dir/$1 log=$case_dir/$1.log result=$case_dir/$1.result
  local start=$SECONDS rc line case_link case_rx case_skew settings
  local needed obj release
  local extra=()
  [ -n "$coverage" ] && extra=(+verilator+coverage+file+"$coverage/top_$name.dat")
  read -r case_link case_rx case_skew <<< "$(clocks "${name%@upgrade}")"
  settings="link $case_link ppm, RXC $case_rx ppm, skew $case_skew ps"
  [ -f "$result" ] && return
  needed=$(cat "$dir/field_upgrade")
  obj=$out/obj_$(variant "$(upgrade_of "$name")")
  release=1.0
  [ "$(upgrade_of "$name")" = 1 ] && release=1.1
  settings="$settings, release $release"
  if [ ! -x "$obj/sim" ]; then
    echo "FAIL $name ($settings, no simulator, its build failed)" > "$result"
    return
  fi
  timeout $((limit_us / 10 + 600)) "${unbuffered[@]}" "$obj/sim" +stimulus="$dir/stimulus.txt" +expected="$dir/expected.hex" \
    +field_upgrade="$needed" \
    +mode=$mode +drain_us=$drain_us +limit_us=$limit_us +blocks=$blocks \
    +link_ppm="$case_link" +rx_ppm="$case_rx" +skew_ps="$case_skew" "${extra[@]}" > "$log" 2>&1
  rc=$?
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ -n "$line" ] && [ "$(echo "$line" | awk '{print $3}')" = 0 ]; then
    echo "PASS $name ($mode, $settings, $line, $((SECONDS - start)) s)" > "$result"
  else
    {
      echo "FAIL $name ($mode, $settings, exit $rc, ${line:-no result line}, $((SECONDS - start)) s), see $log"
      grep -E '^(FAIL|MISMATCH|  expected|  got)' "$log" | head -n 12 | sed 's/^/     /'
    } > "$result"
  fi
}

# The stimulus of every case is written first. The cases then start with
# the longest stimulus, so that no long case starts last.
for name in "${names[@]}"; do
  rm -f "$case_dir/$name.result"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  ( reason=$(prepare "$name") || echo "FAIL $name: $reason" > "$case_dir/$name.result" ) &
done
wait

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A case runs on the field upgrade model when it asks for the upgrade, when
# its name in cases.txt ends in @upgrade, or with --upgrade.
upgrade_of() {
  local name=$1 dir=$case_dir/$1
  if [ $upgrade_all -eq 1 ] || [ "${name%@upgrade}" != "$name" ] \
     || [ "$(cat "$dir/field_upgrade" 2>/dev/null)" = 1 ]; then
    echo 1
  else
    echo 0
  fi
}

variant() {
  local name=$channels
  [ "$1" = 1 ] && name=${name}_upgrade
  [ -n "$coverage" ] && name=${name}_coverage
  echo "$name"
}

coverage_options=()
if [ -n "$coverage" ]; then
  coverage_options=(--coverage-line)
  mkdir -p "$coverage"
fi

builds=()
for name in "${names[@]}"; do
  [ -f "$case_dir/$name.result" ] && continue
  builds+=("$(upgrade_of "$name")")
done
# Both models build side by side, sharing the jobs.
variants=$(printf '%s\n' "${builds[@]}" | sort -u)
build_jobs=$(( jobs / $(echo "$variants" | wc -w) ))
[ "$build_jobs" -ge 1 ] || build_jobs=1
for upgrade in $variants; do
  variant=$(variant "$upgrade")
  obj=$out/obj_$variant
  rm -f "$obj/sim"
  echo "build: obj_$variant, FIELD_UPGRADE=$upgrade"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
    -GCHANNELS=$channels -GSTABLE_CYCLES=50 -GFIELD_UPGRADE=$upgrade "${coverage_options[@]}" \
    --Mdir "$obj" -o sim -j "$build_jobs" \
    "${sources[@]}" "${models[@]}" tests/top/phy_model.sv tests/top/tb_top.sv \
    > "$out/build_$variant.log" 2>&1 &
done
wait
for upgrade in $variants; do
  variant=$(variant "$upgrade")
  if [ ! -x "$out/obj_$variant/sim" ]; then
    grep -m 10 "%Error" "$out/build_$variant.log"
    fail "build of obj_$variant, see $out/build_$variant.log"
  fi
done

order=()
while read -r _ name; do order+=("$name"); done < <(
  for name in "${names[@]}"; do
    echo "$(stat -c %s "$case_dir/$name/stimulus.txt" 2>/dev/null || echo 0) $name"
  done | sort -rn)

for name in "${order[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_case "$name" &
done
wait

for name in "${names[@]}"; do
  result=$case_dir/$name.result
  if [ ! -f "$result" ]; then
    fail "$name: no result"
    continue
  fi
  cat "$result"
  if head -n 1 "$result" | grep -q '^PASS'; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  if [ -f "$case_dir/$name.log" ]; then
    sed -n '/^block  row 0/,/^[0-9]* passed/p' "$case_dir/$name.log" | grep -v 'passed,' | sed 's/^/     /'
  fi
done

[ "$mode" = tap ] && echo "note: tap-mode results, RGMII not checked"
finish
