#!/usr/bin/env python3
# ============================================================================
# pnr_report.py
# Clock and utilization summary of a place-and-route run
# ============================================================================
"""Summarize build/pnr/seedN: achieved frequency of every clock, hold,
utilization and run time. Exits non-zero when the log is missing or holds
no routed timing figures, so a crashed run never reads as a result."""

import json
import os
import re
import sys


def pips(routing):
    """Pips of a ROUTING attribute, a list of wire;pip;strength triples."""
    fields = routing.split(";")
    return [fields[index + 1] for index in range(0, len(fields) - 2, 3) if fields[index + 1]]


def unrouted_globals(folder):
    """Names of the nets driven by a global clock buffer that carry no
    routing in routed.json. nextpnr skips a global net for which it finds
    no free line without an error, and still reports its clock as met."""
    path = os.path.join(folder, "routed.json")
    routed = json.load(open(path))
    module = next(iter(routed["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or not net.get("hide_name")):
                names.setdefault(bit, []).append(net)
    buffers = [cell for cell in module["cells"].values() if cell["type"] == "DCCA"]
    missing = []
    for cell in buffers:
        bit = cell["connections"]["CLKO"][0]
        nets = names.get(bit, [])
        if not any(pips(net.get("attributes", {}).get("ROUTING", "")) for net in nets):
            label = [name for name, net in module["netnames"].items() if bit in net.get("bits", [])]
            missing.append(label[0] if label else str(bit))
    return len(buffers), missing


def main(folder):
    log_path = os.path.join(folder, "pnr.log")
    if not os.path.exists(log_path):
        print(f"pnr_report: {log_path} missing")
        return 1
    log = open(log_path, errors="replace").read()

    # Only clock lines after the router's end are routed figures. A run
    # stopped in routing leaves the placer's estimates alone in the log.
    routed = re.search(r"Info: Routing complete\.|Info: Router2 time", log)
    clocks = {}
    for match in routed and re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                                            log[routed.end():]) or []:
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    utilization = {}
    for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log):
        utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    hold = re.findall(r"(\d+) hold violations?|hold.*?slack[^\n]*", log)
    seconds = open(os.path.join(folder, "seconds")).read().strip() if os.path.exists(
        os.path.join(folder, "seconds")) else "?"
    status = open(os.path.join(folder, "exit")).read().strip() if os.path.exists(
        os.path.join(folder, "exit")) else "?"

    lines = [f"run: {folder}, nextpnr exit {status}, {seconds} s"]
    lines.append(f"{'clock':40s} {'achieved MHz':>12s} {'target MHz':>10s}  result")
    for name, (achieved, result, target) in sorted(clocks.items()):
        lines.append(f"{name:40s} {achieved:12.2f} {target:10.2f}  {result}")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if cell in utilization:
            used, total, percent = utilization[cell]
            lines.append(f"{cell:16s} {used:7d} / {total:7d}  {percent:3d}%")
    errors = [line for line in log.split("\n") if line.startswith("ERROR")]
    lines.extend(errors[:5])
    text = "\n".join(lines)
    print(text)
    open(os.path.join(folder, "summary.txt"), "w").write(text + "\n")
    if not clocks:
        print("pnr_report: no routed clock figures in the log")
        return 1
    if not os.path.exists(os.path.join(folder, "routed.json")):
        print("pnr_report: routed.json missing, global clock routing not checked")
        return 1
    buffers, missing = unrouted_globals(folder)
    if buffers == 0 or missing:
        print(f"pnr_report: {buffers} global clock buffers, unrouted: {', '.join(missing) or 'none found'}")
        return 1
    print(f"global clock nets routed: {buffers} of {buffers}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: pnr_report.py RUN_FOLDER")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
