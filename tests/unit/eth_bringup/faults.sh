#!/usr/bin/env bash
# ============================================================================
# faults.sh
# Planted faults that the bring-up tests must catch
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/eth_bringup
work=${BUILD_DIR:-$root/build/unit/eth/faults}
rm -rf "$work"
mkdir -p "$work"

# name, file, bench, original text, faulty text
faults=(
  "golden_range|flash_updater.sv|tb_eth_flash|erase_good   <= address[23:22] == 2'b00|erase_good   <= address[23] == 1'b0"
  "repeat_flag|reg_bank.sv|tb_eth_registers|request_op \| 8'hC0, stored_status|request_op \| 8'h80, stored_status"
  "gap_flush|record_packer.sv|tb_eth_records|count[fill] == 7'd63 \|\| record[127:120] == REC_GAP|count[fill] == 7'd63"
  "lone_gap|record_packer.sv|tb_eth_records|count[fill] == 7'd63 \|\| record[127:120] == REC_GAP|count[fill] == 7'd63 \|\| record[127:120] == REC_GAP && count[fill] != 0"
)

passed=0
failed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file bench original faulty <<< "${fault//\\|/$'\x01'}"
  original=${original//$'\x01'/|}
  faulty=${faulty//$'\x01'/|}
  cp -r "$root/rtl/eth" "$work/$name"
  python3 - "$work/$name/$file" "$original" "$faulty" <<'PY' || { echo "FAIL $name: text not found"; failed=$((failed + 1)); continue; }
import sys
path, original, faulty = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, faulty))
PY
  if ETH_RTL=$work/$name BUILD_DIR=$work/$name.build BENCHES=$bench bash "$here/run.sh" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: $bench passed with the fault"
    failed=$((failed + 1))
  elif grep -q "^FAIL $bench (exit" "$work/$name.log"; then
    echo "PASS $name: $(grep -m 1 -E '^FAIL [a-z]' "$work/$name.build/$bench.run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $bench did not run, see $work/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
