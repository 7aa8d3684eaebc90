#!/usr/bin/env python3
# ============================================================================
# router_trace.py
# Time per routed arc from nextpnr's router debug output
# ============================================================================
"""usage: nextpnr-ecp5 ... --debug-router 2>&1 | router_trace.py record ARCS LOG
       router_trace.py summary ARCS [FIRST_ITERATION]

record keeps one line per arc that router1 routes (iteration, start and
duration in s, wires visited, net, sink wire, nets ripped up) and copies the
Info and Warning lines to LOG with their time. summary adds up the time by
net and by sink tile from FIRST_ITERATION on."""

import collections
import sys
import time


def record(arcs_path, log_path):
    arcs = open(arcs_path, "w")
    log = open(log_path, "w")
    start = time.time()
    iteration = 0
    arc = None

    def close(now):
        if arc is not None:
            arcs.write(f"{arc['iteration']}\t{arc['start'] - start:.3f}\t{now - arc['start']:.3f}\t"
                       f"{arc['visited']}\t{arc['net']}\t{arc['sink']}\t{','.join(arc['ripped'])}\n")

    for line in sys.stdin:
        text = line.strip()
        if text.startswith("-- ") and text.endswith(" --"):
            iteration = int(text.split()[1])
        elif line.startswith(("Routing arc", "Routing constant arc")):
            now = time.time()
            close(now)
            net = line.split(" on net ", 1)[1].rsplit(" (", 1)[0]
            arc = {"iteration": iteration, "start": now, "net": net, "sink": "", "visited": 0, "ripped": []}
        elif arc is not None and text.startswith("sink ....."):
            arc["sink"] = text.split()[-1]
        elif arc is not None and text.startswith("total number of visited nodes:"):
            arc["visited"] = int(text.split()[-1])
        elif arc is not None and text.startswith("ripup net "):
            arc["ripped"].append(text[len("ripup net "):])
        elif line.startswith(("Info:", "Warning:", "ERROR")):
            log.write(f"{time.time() - start:9.1f} {line}")
            log.flush()
    close(time.time())
    return 0


def summary(arcs_path, first):
    by_net = collections.defaultdict(lambda: [0, 0.0, 0])
    by_tile = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    count = 0
    for line in open(arcs_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            print(f"router_trace: unparsed line: {line.rstrip()}")
            return 1
        if int(fields[0]) < first:
            continue
        seconds, visited, net, sink = float(fields[2]), int(fields[3]), fields[4], fields[5]
        tile = "/".join(sink.split("/")[:2])
        by_net[net][0] += 1
        by_net[net][1] += seconds
        by_net[net][2] += visited
        by_tile[tile][0] += 1
        by_tile[tile][1] += seconds
        total += seconds
        count += 1
    if count == 0:
        print(f"router_trace: no arcs from iteration {first} on")
        return 1

    print(f"{count} arcs, {total:.1f} s from iteration {first}")
    print(f"{'net':50s} {'arcs':>7s} {'seconds':>9s} {'visited/arc':>12s}")
    for net, (arcs, seconds, visited) in sorted(by_net.items(), key=lambda item: -item[1][1])[:10]:
        print(f"{net[:50]:50s} {arcs:7d} {seconds:9.1f} {visited // arcs:12d}")
    print(f"{'sink tile':50s} {'arcs':>7s} {'seconds':>9s}")
    for tile, (arcs, seconds) in sorted(by_tile.items(), key=lambda item: -item[1][1])[:10]:
        print(f"{tile:50s} {arcs:7d} {seconds:9.1f}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "record":
        sys.exit(record(sys.argv[2], sys.argv[3]))
    if len(sys.argv) in (3, 4) and sys.argv[1] == "summary":
        sys.exit(summary(sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 0))
    print(__doc__)
    sys.exit(2)
