#!/usr/bin/env bash
# ============================================================================
# check_tools.sh
# Presence and versions of the flow's tools
# ============================================================================
set -u
status=0
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog python3 make; do
  if command -v "$tool" > /dev/null; then
    printf '%-14s %s\n' "$tool" "$("$tool" --version 2>&1 | head -n 1)"
  else
    echo "missing tool: $tool"; status=1
  fi
done
python3 -c 'import numpy; print("numpy", numpy.__version__)' || status=1
python3 -c 'import docutils; print("docutils", docutils.__version__)' || status=1
yosys -p 'help read_slang' > /dev/null 2>&1 || { echo "yosys has no read_slang"; status=1; }
exit $status
