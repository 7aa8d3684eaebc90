#!/usr/bin/env bash
# ============================================================================
# eth_compare.sh
# Ethernet unit netlist against its RTL, side by side
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RELEASE_BUILD_DIR:-$root/build/release}/eth_compare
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
files=$(sed -e 's/#.*//' rtl/files.f | tr '\n' ' ')

# The unit is built with the shortened PHY reset and poll of tb_top.
phy_reset=$(sed -n 's/^ *parameter int PHY_RESET_CYCLES *= *\([0-9]*\).*/\1/p' tests/top/tb_top.sv)
phy_poll=$(sed -n 's/^ *parameter int PHY_POLL_CYCLES *= *\([0-9]*\).*/\1/p' tests/top/tb_top.sv)
if [ -z "$phy_reset" ] || [ -z "$phy_poll" ]; then
  fail "PHY_RESET_CYCLES or PHY_POLL_CYCLES not found in tests/top/tb_top.sv"
  finish
fi
read_sources="read_slang -v $library/cells_bb.v sim/ecp5/DP16KD.sv sim/ecp5/BB.sv sim/ecp5/OFS1P3DX.sv \
  sim/ecp5/IFS1P3DX.sv $files --top eth_top -G CHANNELS=4096 -G PHY_RESET_CYCLES=$phy_reset \
  -G POLL_CYCLES=$phy_poll"

# ----------------------------------------------------------------------------
# Netlist and register names
# ----------------------------------------------------------------------------
# The unit is mapped as flow/synth.tcl maps the whole design. The RTL is
# elaborated once more without mapping, to find which of its nets are
# register outputs.
if ! yosys -q -l "$out/synth.log" -p "
  $read_sources
  hierarchy -check -top eth_top
  synth_ecp5 -nowidelut -top eth_top
  rename eth_top eth_top_netlist
  write_verilog -noattr $out/eth_netlist.v" > "$out/synth.out" 2>&1
then
  tail -n 5 "$out/synth.out"
  fail "synthesis of eth_top, see $out/synth.log"
  finish
fi

if ! yosys -q -l "$out/rtl.log" -p "
  $read_sources
  hierarchy -check -top eth_top
  proc
  flatten
  opt_clean
  write_json $out/rtl.json" > "$out/rtl.out" 2>&1
then
  tail -n 5 "$out/rtl.out"
  fail "elaboration of eth_top, see $out/rtl.log"
  finish
fi
pass "eth_top synthesized alone ($(grep -c '^ *TRELLIS_FF ' "$out/eth_netlist.v") TRELLIS_FF)"

if ! python3 tests/release/primitives.py "$out/eth_netlist.v" "$out/primitives" "$library/cells_bb.v" \
     --block-ram DP16KD_NETLIST > "$out/primitives.log" 2>&1; then
  cat "$out/primitives.log"
  fail "primitive models"
  finish
fi

if ! count=$(python3 - "$out/rtl.json" "$out/eth_netlist.v" "$out/eth_compare_registers.svh" $files << 'EOF'
import json, re, sys

rtl_path, netlist_path, include_path = sys.argv[1:4]
sources = sys.argv[4:]
module = json.load(open(rtl_path))["modules"]["eth_top"]

# nets whose every bit is the Q of a flip-flop
register_bits = set()
for cell in module["cells"].values():
    if re.fullmatch(r"\$_?(s|a|al)?dff(e)?\w*", cell["type"]) and "Q" in cell["connections"]:
        register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
registers = {}
for name, net in module["netnames"].items():
    if re.fullmatch(r"[A-Za-z_]\w*(\.[A-Za-z_]\w*)*", name) and net["bits"] \
            and all(bit in register_bits for bit in net["bits"]):
        registers[name] = len(net["bits"])

# Only bits that a flip-flop or block RAM output of the netlist drives are
# compared. Synthesis leaves the others undriven or merges them away.
netlist = open(netlist_path).read()
wires = {}
for match in re.finditer(r"^\s*(?:wire|reg|output|input)\s*(?:\[(\d+):0\])?\s*(\\\S+|\w+)\s*;", netlist, re.M):
    wires[match.group(2).lstrip("\\")] = int(match.group(1) or 0) + 1
driven = {}
for match in re.finditer(r"\.(?:Q|DO[AB]?\d+)\((\\\S+|\w+)\s*(?:\[(\d+)\])?\s*\)", netlist):
    driven.setdefault(match.group(1).lstrip("\\"), set()).add(int(match.group(2) or 0))

pairs = sorted(name for name, width in registers.items()
               if wires.get(name) == width and width <= 256 and driven.get(name))
if not pairs:
    sys.exit("no register of the RTL is named alike in the netlist")

# Unpacked arrays are flattened by read_slang with element 0 in the top
# bits, which is the order of a left-to-right stream of the RTL array.
unpacked = set()
declaration = re.compile(r"^\s*(?:logic|reg|bit)\b(?:\s*\[[^\]]*\])*\s*(\w+)\s*\[", re.M)
for path in sources:
    unpacked.update(declaration.findall(open(path).read()))
streamed = [name for name in pairs if name.split(".")[-1] in unpacked]

lines = [
    "  localparam int REGISTERS = %d;" % len(pairs),
    "",
    "  string        register_name [REGISTERS];",
    "  longint       register_first [REGISTERS];",
    "  logic [255:0] register_rtl [REGISTERS];",
    "  logic [255:0] register_netlist [REGISTERS];",
    "  longint       first_compared = -1;",
    "",
    "  initial begin",
]
lines += ['    register_name[%d] = "%s";' % (index, name) for index, name in enumerate(pairs)]
lines += [
    "    foreach (register_first[i]) register_first[i] = -1;",
    "  end",
    "",
    "  function automatic void note(input int index, input logic [255:0] rtl, input logic [255:0] gates);",
    "    if (register_first[index] >= 0) return;",
    "    register_first[index]   = cycle;",
    "    register_rtl[index]     = rtl;",
    "    register_netlist[index] = gates;",
    "  endfunction",
    "",
]
for name in streamed:
    index = pairs.index(name)
    lines += ["  logic [%d:0] stream_%d;" % (registers[name] - 1, index),
              "  always_comb stream_%d = {>>{tb_top.dut.ethernet.%s}};" % (index, name)]
lines += [
    "  always @(negedge eth_clk)",
    "    if (eth_rst === 1'b0) begin",
    "      if (first_compared < 0) first_compared = cycle;",
]
for index, name in enumerate(pairs):
    netlist_name = ("\\" + name + " ") if "." in name else name
    rtl = ("stream_%d" % index) if name in streamed else ("tb_top.dut.ethernet." + name)
    mask = sum(1 << bit for bit in driven[name])
    lines.append("      if (((%s ^ netlist.%s) & %d'h%x) !== '0) note(%d, 256'(%s), 256'(netlist.%s));"
                 % (rtl, netlist_name, registers[name], mask, index, rtl, netlist_name))
lines += [
    "    end",
    "",
    "  function automatic void report_registers();",
    "    int order [$];",
    "    string from_start;",
    "    from_start = \"\";",
    "    for (int i = 0; i < REGISTERS; i++)",
    "      if (register_first[i] == first_compared) from_start = {from_start, \" \", register_name[i]};",
    "      else if (register_first[i] >= 0) order.push_back(i);",
    "    order.sort() with (register_first[item]);",
    "    $display(\"eth_compare: %0d registers compared, %0d differ after the first compared cycle\",",
    "             REGISTERS, order.size());",
    "    if (from_start != \"\") $display(\"eth_compare: differ from the first compared cycle:%s\", from_start);",
    "    foreach (order[k])",
    "      if (k < 10)",
    "        $display(\"REGISTER DIFFERENCE cycle %0d %s rtl %0h netlist %0h\", register_first[order[k]],",
    "                 register_name[order[k]], register_rtl[order[k]], register_netlist[order[k]]);",
    "  endfunction",
]
open(include_path, "w").write("\n".join(lines) + "\n")
print("%d (%d of them unpacked arrays, compared as streams)" % (len(pairs), len(streamed)))
EOF
); then
  fail "register list"
  finish
fi
pass "registers named alike in the RTL and the netlist: $count"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# tb_top runs the RTL as in tests/top, and eth_compare.sv is bound into its
# eth_top. TRELLIS_IO and the project's models go ahead of cells_sim.v, whose
# modules of the same names are then dropped as duplicates.
if ! verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --top-module tb_top \
     -GCHANNELS=4096 -GSTABLE_CYCLES=50 +incdir+"$library" +incdir+"$out" --Mdir "$out/obj" -o sim \
     -j "${JOBS:-3}" rtl/common/dedop_pkg.sv tests/release/TRELLIS_IO.sv sim/ecp5/*.sv \
     "$out/primitives/DP16KD_NETLIST.sv" "$out/primitives/DP16KD_PROJECT.sv" tests/release/DP16KD_X36.sv \
     "$out/eth_netlist.v" "$library/cells_sim.v" $files sim/models/*.sv tests/top/phy_model.sv tests/top/tb_top.sv \
     tests/release/eth_compare.sv > "$out/build.log" 2>&1
then
  grep -m 10 "%Error" "$out/build.log"
  fail "Verilator build, see $out/build.log"
  finish
fi
pass "Verilator build of the RTL with the eth_top netlist beside it"

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------
case_dir=$out/$case_name
if ! python3 -m model case "$case_name" --out "$case_dir" --channels 4096 > "$case_dir.model.log" 2>&1; then
  fail "model for $case_name, see $case_dir.model.log"
  finish
fi

timeout 3600 "$out/obj/sim" +stimulus="$case_dir/stimulus.txt" +expected="$case_dir/expected.hex" \
  +mode=rgmii +drain_us=1000 +limit_us=30000 > "$out/$case_name.log" 2>&1
rc=$?
grep -E '^(OUTPUT DIFFERENCE|REGISTER DIFFERENCE|eth_compare:)' "$out/$case_name.log" | sed 's/^/     /'
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$case_name.log" | tail -n 1)
if [ $rc -eq 0 ] && [ -n "$line" ] && [ "$(echo "$line" | awk '{print $3}')" = 0 ]; then
  pass "$case_name on the RTL ($line)"
else
  fail "$case_name on the RTL (exit $rc, ${line:-no result line}), see $out/$case_name.log"
fi
if grep -q '^eth_compare: 0 output differences' "$out/$case_name.log"; then
  pass "eth_top netlist outputs equal the RTL's"
else
  fail "eth_top netlist outputs differ from the RTL's, see $out/$case_name.log"
fi
finish
