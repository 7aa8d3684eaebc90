#!/usr/bin/env bash
# ============================================================================
# run.sh
# Crossing check on synthetic routed reports
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/crossing_check
tool=$root/tools/crossing_check.py
out=${BUILD_DIR:-$root/build/unit/crossing_check}
mkdir -p "$out"

passed=0
failed=0

# case, expected exit status, text the output must contain
expect() {
  local name=$1 status=$2 text=$3 spec=${4:-spec.rst}
  python3 "$tool" "$here/$name" --spec "$here/$spec" > "$out/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -qE "$text" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $actual, expected $status and /$text/)"
    sed 's/^/      /' "$out/$name.log"
  fi
}

expect good              0 "^Descriptors +xfer +sdram +core +2 +3\.020\* +7\.500  PASS"
expect good              0 "^Xfer words +xfer +sdram +core +2 +3\.020\* +7\.500  PASS" spec_named.rst
expect unlisted          1 "^not in Table 11 +control\.flag -> mac\.flag_seen .*FAIL"
expect over_bound        1 "^Descriptors +xfer .* 8\.050\* +7\.500  FAIL"
expect logic_before_sync 1 "FAIL, logic before synchronizer"
expect hold_pair         1 "^Read capture +phy\.dq\.pad -> phy\.dq_in +0\.444 +0\.232 hold +-0\.088 +-0\.266 +0\.000  FAIL"
expect malformed         2 "cannot read .*report\.json"
expect missing           2 "cannot read .*missing/report\.json"

# hold report of the log
hold() {
  local name=$1 status=$2 text=$3
  python3 "$root/tools/hold_check.py" "$here/$name" > "$out/$name.hold.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -qE "$text" "$out/$name.hold.log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $actual, expected $status and /$text/)"
    sed 's/^/      /' "$out/$name.hold.log"
  fi
}

hold hold_clean     0 "^0 hold violations"
hold hold_violation 1 "core_clk +1 +-0\.020"
hold hold_early     1 "eth_clk +0 +- +1 +-0\.024  FAIL"
hold hold_no_report 2 "cannot read .*report\.json"
hold missing        2 "cannot read"

# the project's own tables must parse
if python3 -c "
import sys; sys.path.insert(0, '$root/tools')
import crossing_check as check
rows, periods, capture = check.read_spec('$root/doc/specification.rst')
assert len(rows) >= 10 and periods['core'] > 8 and capture is not None
fraction, skew = check.read_corners('$root/doc/specification.rst')
assert 0 < fraction < 1 and skew > 0
" > "$out/specification.log" 2>&1; then
  passed=$((passed + 1)); echo "pass  specification tables"
else
  failed=$((failed + 1)); echo "FAIL  specification tables"; sed 's/^/      /' "$out/specification.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
