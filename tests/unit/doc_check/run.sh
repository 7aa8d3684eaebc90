#!/usr/bin/env bash
# ============================================================================
# run.sh
# Markup check of the documents and of two fixed inputs
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/doc_check
tool=$root/tools/doc_check.py
out=${BUILD_DIR:-$root/build/unit/doc_check}
mkdir -p "$out"

passed=0
failed=0

# name, expected exit status, text the output must contain, files
expect() {
  local name=$1 status=$2 text=$3; shift 3
  python3 "$tool" "$@" > "$out/$name.log" 2>&1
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

expect wellformed 0 "^1 passed, 0 failed" "$here/wellformed.txt"
expect malformed  1 "Malformed table" "$here/malformed.txt"
expect missing    1 "cannot read" "$here/missing.txt"
expect documents  0 "^[0-9]+ passed, 0 failed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
