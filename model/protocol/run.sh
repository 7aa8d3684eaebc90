#!/usr/bin/env bash
# ============================================================================
# run.sh
# Model checks of the crossing cells and buffer handoff
# ============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/protocol
mkdir -p "$out"

budget=${MODEL_BUDGET:-300}
cores=${MODEL_CORES:-3}
start=$SECONDS
passed=0
failed=0

for tool in rumur cc timeout grep sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL   missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the violation text a variant must stop on.
names=()
models=()
expects=()
settings=()

check() {
  names+=("$1")
  models+=("$2")
  expects+=("$3")
  shift 3
  settings+=("$*")
}

# A planted fault shows that a check can fail. They were each seen to stop
# on their violation, and run again only with MODEL_PLANTED=1, because their
# builds take make model past its budget on a loaded machine.
plant() {
  if [ "${MODEL_PLANTED:-0}" = 1 ]; then check "$@"; fi
}

# toggle cell, abstract
check crossing                 crossing.m pass
check crossing_as_written      crossing.m 'invariant "transfer lost" failed' RESET_SIDE_LOADS=false
check crossing_early_accept    crossing.m "phantom or stale transfer" EARLY_ACCEPT=true
check crossing_no_isolation    crossing.m 'invariant "transfer lost" failed' ISOLATION=false
check crossing_keep_and_echo   crossing.m pass ISOLATION=false TOGGLE_KEEP=true HOLD_ECHO=true

# toggle_xfer at register level
fixed="EPOCH=true APART=true"
check toggle_xfer              toggle_xfer.m pass EPOCH=true
check toggle_xfer_as_built     toggle_xfer.m "stale transfer delivered after a reset" APART=true
check toggle_xfer_overlap      toggle_xfer.m "stale transfer delivered after a reset" LIVE_AFTER_ACK=true
plant toggle_xfer_toggle_kept  toggle_xfer.m "transfer created by a reset" $fixed TOGGLE_KEPT=true
plant toggle_xfer_unpaced      toggle_xfer.m "accepted transfer lost" $fixed READY_UNPACED=true
plant toggle_xfer_no_flip      toggle_xfer.m "transfer duplicated" $fixed DST_NO_FLIP=true
plant toggle_xfer_data_unheld  toggle_xfer.m "delivered data is not the accepted word" $fixed DATA_UNHELD=true
plant toggle_xfer_up_kept      toggle_xfer.m 'invariant "valid while the destination is in reset" failed' $fixed UP_KEPT=true
plant toggle_xfer_ready_reset  toggle_xfer.m 'invariant "ready while the source is in reset" failed' $fixed READY_IN_RESET=true
plant toggle_xfer_req_stuck    toggle_xfer.m "cell stuck" $fixed REQ_STUCK=true
plant toggle_xfer_epoch_kept   toggle_xfer.m "transfer duplicated" $fixed EPOCH_KEPT=true
plant toggle_xfer_fresh_answer toggle_xfer.m "transfer duplicated" $fixed FRESH_IGNORED=true
plant toggle_xfer_sync_reset   toggle_xfer.m "transfer duplicated" $fixed SYNC_RESET=true

# async_fifo pointers at register level, depth 2
fixed="EPOCH=true START_IDLE=true LIMITED=true RESETS=1"
check async_fifo               async_fifo.m pass EPOCH=true LIMITED=true RESETS=1
check async_fifo_both_resets   async_fifo.m pass EPOCH=true LIMITED=true RESETS=2 EACH_ONCE=true START_IDLE=true DRAIN=false
check async_fifo_as_built      async_fifo.m "stale or phantom word after a reset" APART=true
plant async_fifo_pointer_kept  async_fifo.m "stale or phantom word after a reset" $fixed POINTER_KEPT=true
plant async_fifo_full_never    async_fifo.m 'invariant "word written over one not yet read" failed' $fixed FULL_NEVER=true
plant async_fifo_stuck_pointer async_fifo.m "word duplicated" $fixed STUCK_POINTER=true
plant async_fifo_fetch_over    async_fifo.m "pushed word lost" $fixed FETCH_OVER=true
plant async_fifo_valid_reset   async_fifo.m 'invariant "valid while the reader is in reset" failed' $fixed VALID_NO_RESET=true
plant async_fifo_ready_unheld  async_fifo.m 'invariant "ready while a reset is seen" failed' $fixed READY_UNHELD=true
plant async_fifo_req_stuck     async_fifo.m "fifo stuck" $fixed REQ_STUCK=true
plant async_fifo_clear_never   async_fifo.m "word accepted before a read reset was signalled" $fixed CLEAR_NEVER=true

# message level
traffic="BLOCKS=3 RESETS=false LINK_ERRORS=true"
check handoff_traffic          handoff.m  pass $traffic
check handoff_sdram_resets     handoff.m  pass CORE_RESETS=false
check handoff_core_resets      handoff.m  pass SDRAM_RESETS=false
check handoff_cell_as_written  handoff.m  "tile of a block that was never opened" CELL_AS_WRITTEN=true
check handoff_gap_in_core      handoff.m  "record of another block while a block is open" RULE_IN_SENDER=false
check handoff_queue_as_built   handoff.m  "work queue overflow" FULL_DROPS_READ=false

# core tiles at an sdram reset
sdram="CORE_RESETS=false"
check handoff_tiles_kept       handoff.m  'invariant "core reads a slot the buffer manager holds free" failed' $sdram CORE_FLUSH=false
plant handoff_short_reset      handoff.m  'invariant "core reads a slot the buffer manager holds free" failed' $sdram RESET_OUTLASTS=false
plant handoff_return_kept      handoff.m  'invariant "event of before an sdram reset kept after it" failed' $sdram RETURN_KEPT=true

# buffer manager jobs, cycle by cycle
cut="PAGES=false"
check pipeline                 pipeline.m pass $cut
check pipeline_pop_as_planned  pipeline.m 'invariant "both devices marked as read" failed' $cut POP_WHEN_READY=false

# mask pages between the eth and sdram domains, message level
reused='invariant "page written while it is read" failed'
check mask_pages                      mask_pages.m pass
check mask_pages_take_at_arrival      mask_pages.m "$reused" TAKE_AT_ARRIVAL=true
check mask_pages_settings_at_arrival  mask_pages.m "row 0 without a mask copy" SETTINGS_AT_ARRIVAL=true
check mask_pages_other_than_newest    mask_pages.m "$reused" OTHER_THAN_NEWEST=true
check mask_pages_offer_at_commit      mask_pages.m "$reused" OFFER_AT_COMMIT=true
check mask_pages_write_before_up      mask_pages.m "$reused" WRITE_BEFORE_UP=true
check mask_pages_mask_not_resent      mask_pages.m "row 0 without a mask copy" MASK_NOT_RESENT=true
check mask_pages_any_free_copy        mask_pages.m 'invariant "copy of a block in flight overwritten" failed' ANY_FREE_COPY=true
check mask_pages_resend_on_release    mask_pages.m 'invariant "newest commit neither sent nor on its way" failed' RESEND_ON_RELEASE=true
plant mask_pages_return_unseen        mask_pages.m 'liveness property "newest commit arrives" violated' RETURN_UNSEEN=true

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# Every verifier is generated and compiled first, several at a time. A build
# that fails leaves its reason in NAME.fail. The passing runs use every core,
# and a variant runs on one thread, because the violation that a
# multithreaded search meets first can change from run to run. The
# verifiers print no trace, which takes a third off each compile, so a trace
# is made by hand with --counterexample-trace full.
build() {
  local index=$1
  local name=${names[$index]} model=${models[$index]}
  local source=$out/$name.m log=$out/$name.log setting constant value left threads=1
  [ "${expects[$index]}" = pass ] && threads=$cores

  rm -f "$out/$name" "$out/$name.fail"
  cp "$here/$model" "$source"
  for setting in ${settings[$index]}; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant *:" "$source")" -ne 1 ]; then
      echo "constant $constant not found once in $model" > "$out/$name.fail"
      return
    fi
    sed -i "s/^  $constant *:.*;/  $constant : $value;/" "$source"
  done

  left=$((budget - (SECONDS - start)))
  if [ "$left" -le 0 ]; then
    echo "time budget of $budget s spent before its build" > "$out/$name.fail"
    return
  fi
  if ! timeout "$left" rumur --threads "$threads" --pack-state off --deadlock-detection off \
         --counterexample-trace off --quiet -o "$out/$name.c" "$source" > "$log" 2>&1 \
     || ! timeout "$left" cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "rumur or cc failed or ran out of time, see $log" > "$out/$name.fail"
  fi
}

for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$cores" ]; do wait -n; done
  build "$index" &
done
wait
echo "builds done in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run leaves its verdict in NAME.verdict. The variants run first, as
# many at a time as there are cores, and the passing checks then one at a
# time on every core.
run() {
  local index=$1
  local name=${names[$index]} expect=${expects[$index]}
  local log=$out/$name.log verdict=$out/$name.verdict left rc states

  if [ -f "$out/$name.fail" ] || [ ! -x "$out/$name" ]; then
    echo "FAIL   $name ($(cat "$out/$name.fail" 2> /dev/null || echo "no verifier"))" > "$verdict"
    return
  fi

  left=$((budget - (SECONDS - start)))
  if [ "$left" -le 0 ]; then
    echo "FAIL   $name (time budget of $budget s spent before the run)" > "$verdict"
    return
  fi
  timeout "$left" "$out/$name" > "$log" 2>&1
  rc=$?

  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | tr -s ' \t' ' ')
  if [ $rc -eq 124 ]; then
    echo "FAIL   $name (time budget of $budget s ran out)" > "$verdict"
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS   $name (${states# }, $((SECONDS - start)) s elapsed)" > "$verdict"
    else
      echo "FAIL   $name (exit $rc)" > "$verdict"
      grep -m 3 -E "failed|violated|Assertion|error" "$log" | sed 's/^/       | /' >> "$verdict"
    fi
  else
    if [ $rc -ne 0 ] && grep -qF "$expect" "$log"; then
      echo "PASS   $name (stops on: $expect, ${states# }, $((SECONDS - start)) s elapsed)" > "$verdict"
    else
      echo "FAIL   $name (expected to stop on: $expect, exit $rc)" > "$verdict"
      grep -m 3 -E "failed|violated|Assertion|error" "$log" | sed 's/^/       | /' >> "$verdict"
    fi
  fi
}

for index in "${!names[@]}"; do
  rm -f "$out/${names[$index]}.verdict"
done

for index in "${!names[@]}"; do
  [ "${expects[$index]}" = pass ] && continue
  while [ "$(jobs -rp | wc -l)" -ge "$cores" ]; do wait -n; done
  run "$index" &
done
wait
for index in "${!names[@]}"; do
  [ "${expects[$index]}" = pass ] || cat "$out/${names[$index]}.verdict"
done

for index in "${!names[@]}"; do
  [ "${expects[$index]}" = pass ] || continue
  run "$index"
  cat "$out/${names[$index]}.verdict"
done

for index in "${!names[@]}"; do
  verdict=$out/${names[$index]}.verdict
  if [ -f "$verdict" ] && head -n 1 "$verdict" | grep -q '^PASS'; then
    passed=$((passed + 1))
  else
    [ -f "$verdict" ] || echo "FAIL   ${names[$index]} (no verdict)"
    failed=$((failed + 1))
  fi
done

echo "total $((SECONDS - start)) s of $budget s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
