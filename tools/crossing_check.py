#!/usr/bin/env python3
# ============================================================================
# crossing_check.py
# Routed clock-crossing delays against the specification's bounds
# ============================================================================

import argparse
import json
import math
import re
import sys
import threading
from collections import defaultdict
from pathlib import Path

import timing_model

ROOT = Path(__file__).resolve().parent.parent

# clock net to domain, first match wins
CLOCK_PATTERNS = [
    ("link_eclk", r"lvds_clk|link_eclk"),
    ("link", r"link_clk"),
    ("sdram", r"sdram_clk"),
    ("capture", r"capture_clk"),
    ("core", r"core_clk"),
    ("eth_tx", r"eth_tx_clk"),
    ("eth", r"eth_clk"),
    ("rgmii_rx", r"rgmii_rx|rgmii_rxc"),
    ("ref", r"ref_clk"),
]

HARD_BOUNDS = ("EBR", "hard cell")
SEQUENCE_CELLS = ("ECLKSYNCB", "CLKDIVF")


class CheckError(Exception):
    pass


def domain_of(clock):
    for name, pattern in CLOCK_PATTERNS:
        if re.search(pattern, clock):
            return name
    return None


def table_domain(text):
    text = text.strip()
    if text == "each domain":
        return "*"
    return text[:-4] if text.endswith("_clk") and text != "link_eclk" else text


# ----------------------------------------------------------------------------
# Specification tables
# ----------------------------------------------------------------------------
def simple_table(lines, start):
    """Rows of the reStructuredText simple table that follows line start."""
    rules = []
    for index in range(start, len(lines)):
        if re.fullmatch(r"=+( +=+)+", lines[index].rstrip()):
            rules.append(index)
            if len(rules) == 3:
                break
    if len(rules) < 3:
        raise CheckError("table after line %d is not a simple table" % (start + 1))
    spans = [m.span() for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (left, right) in enumerate(spans):
            end = None if number == len(spans) - 1 else spans[number + 1][0]
            cells.append(line[left:end].strip())
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
    return rows


def table_start(lines, label):
    for index, line in enumerate(lines):
        if re.search(r"\b%s\b" % re.escape(label), line) and "lists" in line:
            return index
    raise CheckError("specification has no sentence introducing %s" % label)


def read_spec(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))

    periods = {}
    for row in simple_table(lines, table_start(lines, "Table 10")):
        match = re.match(r"([\d.]+) ns", row[2])
        if match:
            periods[table_domain(row[0])] = float(match.group(1))

    text = "\n".join(lines)
    section = re.search(r"^11\.4 .*?(?=^11\.5 )", text, re.S | re.M)
    capture = None
    if section:
        match = re.search(r"=\s*([\d.]+)\s*ns for setup", section.group(0))
        capture = float(match.group(1)) if match else None

    crossings = []
    for name, source, target, content, cell, bound in simple_table(lines, table_start(lines, "Table 11")):
        crossings.append({
            "name": name,
            "from": {table_domain(part) for part in source.split(",")},
            "to": {table_domain(part) for part in target.split(",")},
            "kind": "dual-clock DP16KD" if "DP16KD" in cell else cell.split(",")[0].strip(),
            "bound": bound,
        })
    if not crossings or not periods:
        raise CheckError("Table 10 or Table 11 is empty in %s" % path)
    return crossings, periods, capture


def bound_value(row, target, periods, capture):
    text = row["bound"]
    if text in HARD_BOUNDS:
        return None
    if text == "period":
        if target not in periods:
            raise CheckError("no period for domain %s" % target)
        return periods[target]
    if re.fullmatch(r"11\.4", text):
        if capture is None:
            raise CheckError("Section 11.4 gives no setup time for the read capture")
        return capture
    match = re.fullmatch(r"([\d.]+) ns", text)
    if not match:
        raise CheckError("bound %r of %s is not understood" % (text, row["name"]))
    return float(match.group(1))


def read_corners(path):
    """Fast-corner fraction of Section 11.1 and the assumed insertion skew of Section 11.4."""
    text = Path(path).read_text()
    fraction = re.search(r"fast corner is assumed to be ([\d.]+) times", text)
    skew = re.search(r"insertion skew of up to ([\d.]+) ns", text)
    if not fraction or not skew:
        raise CheckError("%s gives no fast-corner fraction or insertion skew" % path)
    return float(fraction.group(1)), float(skew.group(1))


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------
def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))


class Netlist:
    def __init__(self, routed):
        try:
            module = next(iter(routed["modules"].values()))
            self.cells = module["cells"]
            netnames = module["netnames"]
        except (KeyError, StopIteration, AttributeError):
            raise CheckError("routed.json has no module with cells and nets")

        self.names = {}
        for name, net in netnames.items():
            for bit in net.get("bits", []):
                if isinstance(bit, int) and (bit not in self.names or name.startswith("$glbnet$")):
                    self.names[bit] = name

        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)
        self.memo = {}
        self.gaps = {}
        self.ratios = {}

    def clock(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port) or []
        if not bits or not isinstance(bits[0], int):
            return None
        return domain_of(self.names.get(bits[0], ""))

    def source_domain(self, cell_name, port):
        """Domain of a register output, 'pad' for a pin, None if combinational."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock(cell_name, "CLK")
        if kind == "DP16KD" and port.startswith("DO"):
            return self.clock(cell_name, "CLKA" if port.startswith("DOA") else "CLKB")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return self.clock(cell_name, "CLK")
        if kind == "TRELLIS_IO":
            return "pad"
        if kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            return None
        return "pad"

    def sources(self, bit):
        """Registers and their domains that reach a net through logic."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        found = set()
        if bit in self.driver:
            cell_name, port = self.driver[bit]
            domain = self.source_domain(cell_name, port)
            if domain is not None:
                found.add((cell_name, domain))
            else:
                cell = self.cells[cell_name]
                inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
                # LUT RAM contents are written on WCK and never timed, so only the read address is followed.
                if cell["parameters"].get("MODE") == "DPRAM":
                    inputs = ["A", "B", "C", "D"]
                for name in inputs:
                    for upstream in cell["connections"].get(name, []):
                        if isinstance(upstream, int):
                            found |= self.sources(upstream)
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    def inputs_followed(self, cell_name):
        cell = self.cells[cell_name]
        if cell["parameters"].get("MODE") == "DPRAM":
            return ["A", "B", "C", "D"]
        return [p for p, d in cell["port_directions"].items() if d == "input"]

    def route_gap(self, bit, arcs):
        """Largest sum of (greatest - least) routed delay over the logic ahead of a net."""
        if bit in self.gaps:
            return self.gaps[bit]
        self.gaps[bit] = 0.0
        worst = 0.0
        if bit in self.driver:
            cell_name, port = self.driver[bit]
            if self.source_domain(cell_name, port) is None:
                for name in self.inputs_followed(cell_name):
                    for upstream in self.cells[cell_name]["connections"].get(name, []):
                        if not isinstance(upstream, int):
                            continue
                        arc = arcs.get((cell_name, name))
                        spread = arc["max"] - arc["min"] if arc else 0.0
                        worst = max(worst, spread + self.route_gap(upstream, arcs))
        self.gaps[bit] = worst
        return worst

    def route_ratio(self, bit, arcs):
        """Smallest least-to-greatest routed delay ratio over the logic ahead of a net."""
        if bit in self.ratios:
            return self.ratios[bit]
        self.ratios[bit] = 1.0
        lowest = 1.0
        if bit in self.driver:
            cell_name, port = self.driver[bit]
            if self.source_domain(cell_name, port) is None:
                for name in self.inputs_followed(cell_name):
                    for upstream in self.cells[cell_name]["connections"].get(name, []):
                        if not isinstance(upstream, int):
                            continue
                        arc = arcs.get((cell_name, name))
                        own = arc["min"] / arc["max"] if arc and arc["max"] > 0 else 1.0
                        lowest = min(lowest, own, self.route_ratio(upstream, arcs))
        self.ratios[bit] = lowest
        return lowest

    def earliest(self, low, bit, own, arcs):
        """Lower bound on the earliest arrival at a sink from nextpnr's earliest arrival.

        nextpnr takes every net at its greatest routed delay, also for the earliest
        arrival. Taking off the largest spread of the logic ahead is exact for a net
        straight from a register, and scaling by the smallest ratio of least to
        greatest routed delay bounds a path through deep logic."""
        spread = own["max"] - own["min"] + self.route_gap(bit, arcs)
        ratio = min(own["min"] / own["max"] if own["max"] > 0 else 1.0, self.route_ratio(bit, arcs))
        return max(low - spread, ratio * low)

    def edge(self, cell_name):
        parameters = self.cells[cell_name]["parameters"]
        inverted = "INV" in (parameters.get("CLKMUX"), parameters.get("CLKIMUX"), parameters.get("CLKOMUX"))
        return "fall" if inverted else "rise"

    def buffered_clock(self, cell_name, port):
        """Domain of a PLL output, through the global buffer that it drives."""
        bits = self.cells[cell_name]["connections"].get(port) or []
        for name, cell in self.cells.items():
            if cell["type"] == "DCCA" and bits and cell["connections"].get("CLKI") == bits[:1]:
                return self.clock(name, "CLKO")
        return self.clock(cell_name, port)

    def capture_phase(self):
        """Offset of capture_clk after sdram_clk in periods, as the PLL is built."""
        for name, cell in self.cells.items():
            if cell["type"] != "EHXPLLL":
                continue
            if self.buffered_clock(name, "CLKOP") != "sdram" or self.buffered_clock(name, "CLKOS") != "capture":
                continue
            value = {key: int(str(cell["parameters"].get(key, "0")).strip() or "0", 2)
                     for key in ("CLKOP_CPHASE", "CLKOP_FPHASE", "CLKOS_CPHASE", "CLKOS_FPHASE", "CLKOS_DIV")}
            steps = 8 * (value["CLKOS_CPHASE"] - value["CLKOP_CPHASE"]) + value["CLKOS_FPHASE"] - value["CLKOP_FPHASE"]
            return steps / 8.0 / value["CLKOS_DIV"]
        raise CheckError("no PLL drives sdram_clk on CLKOP and capture_clk on CLKOS")


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def register(name):
    return re.split(r"_TRELLIS_|_LUT4_|_CCU2C_|\$", name)[0]


def instance(name):
    return re.sub(r"\[\d+\]", "", register(name))


def classify(source, sink, sink_type, launch, capture, chain=None):
    """Crossing cell kind, instance and forward direction of one arc."""
    source_register = register(source)
    sink_register = register(sink)

    # The last stage of a reset_sync is often renamed after the nets it drives.
    if chain:
        return "reset_sync", chain, (launch, capture)

    if sink_type in SEQUENCE_CELLS:
        return "sequenced levels", instance(sink), (launch, capture)

    match = re.match(r"(.*)\.meta$", sink_register)
    if match:
        sync = match.group(1)
        side = re.match(r"(.*)\.(src|dst|wr|rd)_sync$", sync)
        if side:
            kind = "toggle_xfer" if side.group(2) in ("src", "dst") else "async_fifo"
            forward = (launch, capture) if side.group(2) in ("dst", "rd") else (capture, launch)
            return kind, side.group(1), forward
        return "sync_bits", sync, (launch, capture)

    match = re.match(r"(.*)\.chain$", sink_register)
    if match:
        return "reset_sync", match.group(1), (launch, capture)

    match = re.match(r"(.*)\.dst_data$", source_register)
    if match:
        return "toggle_xfer", match.group(1), (launch, capture)

    if {launch, capture} == {"capture", "sdram"}:
        return "register pair", instance(source) + " -> " + instance(sink), (launch, capture)

    return None, instance(source) + " -> " + instance(sink), (launch, capture)


def match_row(crossings, kind, forward, name=""):
    source, target = forward
    rows = [row for row in crossings
            if row["kind"] == kind
            and ("*" in row["from"] or source in row["from"])
            and ("*" in row["to"] or target in row["to"])]
    # Rows of one cell and direction are told apart by a word of the row's
    # name in the instance name (LED events against Reset requests).
    named = [row for row in rows
             if any(word in name.lower() for word in re.findall(r"[a-z]{3,}", row["name"].lower()))]
    return named or rows


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def setup_times(report):
    """Setup per sink port, taken from the report's own path listings."""
    table = {}
    for path in report.get("critical_paths", []):
        for segment in path.get("path", []):
            if segment.get("type") == "setup":
                key = segment["to"]["port"]
                table[key] = max(table.get(key, 0.0), float(segment["delay"]))
    return table


def pair_worst(report):
    """Worst path per launch and capture domain from the cross-domain listings."""
    worst = {}
    for path in report.get("critical_paths", []):
        launch, capture = domain_of(path.get("from", "")), domain_of(path.get("to", ""))
        if launch and capture and launch != capture:
            total = sum(float(segment["delay"]) for segment in path.get("path", []))
            worst[(launch, capture)] = max(worst.get((launch, capture), 0.0), total)
    return worst


def endpoints(report):
    """Arrival entries per sink port, with the launch events of its net."""
    entries = defaultdict(list)
    for net in report["detailed_net_timings"]:
        for point in net["endpoints"]:
            key = (point["cell"], point["port"])
            low, high = point["delay"]
            entries[key].append((point["event"], float(low), float(high), net["event"]))
    return entries


def check(folder, spec):
    crossings, periods, capture = read_spec(spec)
    report = load_json(Path(folder) / "report.json")
    routed = load_json(Path(folder) / "routed.json")
    if not isinstance(report, dict) or not isinstance(report.get("detailed_net_timings"), list):
        raise CheckError("report.json has no detailed_net_timings (run with --detailed-timing-report)")
    netlist = Netlist(routed)
    try:
        arcs = timing_model.load(folder)
    except timing_model.TimingError as error:
        raise CheckError(str(error))
    setups = setup_times(report)
    fallback_setup = max(setups.values(), default=0.0)
    pairs = pair_worst(report)

    groups = {}

    def group(kind, name, forward):
        key = (kind, name, forward)
        if key not in groups:
            groups[key] = {"worst": None, "nets": 0, "estimated": False, "logic": False,
                           "earliest": None, "hold": None, "pairs": [], "buses": {}}
        return groups[key]

    try:
        entries = endpoints(report)
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError("report.json endpoint is malformed: %s" % error)

    for (cell_name, port), items in entries.items():
        events = {item[0] for item in items}
        launches = {item[3] for item in items}
        if len(items) == 1 and events == launches:
            continue
        if cell_name not in netlist.cells:
            raise CheckError("report names cell %s that routed.json lacks" % cell_name)
        cell = netlist.cells[cell_name]
        capture_event = items[0][0]
        if capture_event == "<async>":
            if cell["type"] not in SEQUENCE_CELLS:
                continue
            capture_domain = "link_eclk"
        else:
            capture_domain = domain_of(capture_event)
        bits = cell["connections"].get(port) or []
        if not bits or not isinstance(bits[0], int):
            continue

        far = [(source, domain) for source, domain in netlist.sources(bits[0])
               if domain not in (capture_domain, "pad", None)]
        if not far:
            continue

        chain = None
        if port == "LSR" and cell["type"] == "TRELLIS_FF":
            for data in ("M", "DI"):
                for bit in cell["connections"].get(data) or []:
                    for source, domain in netlist.sources(bit) if isinstance(bit, int) else ():
                        match = re.match(r"(.*)\.chain$", register(source))
                        if match and domain == capture_domain:
                            chain = match.group(1)

        # A synchronizer fed through logic can capture a glitch, so it fails whatever the delay.
        logic = False
        if re.search(r"\.meta$", register(cell_name)) and bits[0] in netlist.driver:
            logic = netlist.source_domain(*netlist.driver[bits[0]]) is None

        arrival = max(item[2] for item in items)
        estimated = len(items) > 1
        delay = arrival + setups.get(port, fallback_setup)
        own = arcs.get((cell_name, port))
        if own is None:
            raise CheckError("the route delays have no arc into %s.%s" % (cell_name, port))
        earliest = netlist.earliest(min(item[1] for item in items), bits[0], own, arcs)
        try:
            hold = timing_model.setup_hold(cell["type"], port)[1] if capture_event != "<async>" else None
        except timing_model.TimingError:
            hold = None
        for source, launch in far:
            kind, name, forward = classify(source, cell_name, cell["type"], launch, capture_domain, chain)
            entry = group(kind, name, forward)
            entry["nets"] += 1
            entry["estimated"] |= estimated
            entry["logic"] |= logic
            if entry["earliest"] is None or earliest < entry["earliest"]:
                entry["earliest"] = earliest
            if hold is not None:
                entry["hold"] = max(entry["hold"] or 0.0, hold)
            if kind == "register pair":
                if hold is None:
                    raise CheckError("no hold requirement for %s.%s" % (cell_name, port))
                # nextpnr gives every I/O register one clock-to-output, above the database's least
                driver_cell, driver_port = netlist.driver[bits[0]]
                try:
                    launched = timing_model.clock_to_out(netlist.cells[driver_cell]["type"], driver_port)
                    earliest = min(earliest, launched + own["min"])
                except timing_model.TimingError as error:
                    raise CheckError(str(error))
                if entry["earliest"] is None or earliest < entry["earliest"]:
                    entry["earliest"] = earliest
                entry["pairs"].append((earliest, launch, netlist.edge(source), capture_domain,
                                       netlist.edge(cell_name), hold))
            if kind == "async_fifo" and re.search(r"_gray$", register(source)):
                bus = entry["buses"].setdefault((instance(cell_name), instance(source)), [arrival, earliest])
                bus[0] = max(bus[0], arrival)
                bus[1] = min(bus[1], earliest)
            # Arrivals at a sink that is also reached from its own domain are not split by
            # launch clock in the report, so nextpnr's worst path for the clock pair caps them.
            arc = min(delay, pairs.get((launch, capture_domain), delay)) if estimated else delay
            if entry["worst"] is None or arc > entry["worst"]:
                entry["worst"] = arc

    # dual-clock block RAMs and gearing cells
    fifo_names = {name for kind, name, _ in groups if kind == "async_fifo"}
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "DP16KD":
            write, read = netlist.clock(cell_name, "CLKA"), netlist.clock(cell_name, "CLKB")
            if write and read and write != read:
                name = re.sub(r"(\.\d+)+$", "", instance(cell_name))
                if not any(name.startswith(fifo + ".") for fifo in fifo_names):
                    group("dual-clock DP16KD", name, (write, read))["nets"] += 1
        if cell["type"] == "IOLOGIC" and cell["parameters"].get("IDDRXN.MODE", "NONE") != "NONE":
            fast, slow = netlist.clock(cell_name, "ECLK"), netlist.clock(cell_name, "CLK")
            if fast and slow and fast != slow:
                group("IDDRX2F", instance(cell_name), (fast, slow))["nets"] += 1

    if not groups:
        raise CheckError("no clock crossing found in %s" % folder)

    lines = []
    failed = set()
    seen_rows = set()
    for (kind, name, forward), entry in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0] or ""),):
        rows = match_row(crossings, kind, forward, name) if kind else []
        worst = entry["worst"]
        if not rows:
            label, bound_text, result = "not in Table 11", "-", "FAIL"
        else:
            bounds = [(bound_value(row, forward[1], periods, capture), row) for row in rows]
            numeric = [item for item in bounds if item[0] is not None]
            bound, row = min(numeric, key=lambda item: item[0]) if numeric else bounds[0]
            seen_rows.add(row["name"])
            label = row["name"]
            if bound is None:
                bound_text, result = row["bound"], "PASS"
            else:
                bound_text = "%.3f" % bound
                result = "PASS" if worst is not None and worst <= bound else "FAIL"
            if entry["logic"]:
                result = "FAIL, logic before synchronizer"
        if result.startswith("FAIL"):
            failed.add((kind, name, forward))
        worst_text = "-" if worst is None else "%.3f%s" % (worst, "*" if entry["estimated"] else "")
        lines.append("%-22s %-44s %-9s %-9s %5d %9s %9s  %s" % (
            label, name, forward[0], forward[1], entry["nets"], worst_text, bound_text, result))

    print("%-22s %-44s %-9s %-9s %5s %9s %9s  %s" % (
        "Crossing", "Instance", "From", "To", "Nets", "Worst ns", "Bound ns", "Result"))
    for line in lines:
        print(line)
    for row in crossings:
        if row["name"] not in seen_rows:
            print("%-22s %-44s %-9s %-9s %5d %9s %9s  %s" % (
                row["name"], "(none in the routed design)", ",".join(sorted(row["from"])),
                ",".join(sorted(row["to"])), 0, "-", row["bound"], "ABSENT"))
    if any(entry["estimated"] for entry in groups.values()):
        print("* upper bound: the sink is also reached from its own domain")

    hold_lines, hold_failed = minimum_side(groups, crossings, periods, capture, spec, netlist)
    print()
    print("%-22s %-44s %9s %7s %-5s %8s %8s %8s  %s" % (
        "Crossing", "Instance", "Earliest", "Hold", "Rule", "Slow ns", "Fast ns", "Limit", "Result"))
    for line in hold_lines:
        print(line)
    print("Earliest is a lower bound on the earliest arrival at the least routed delays, "
          "* including arrivals from the sink's own domain")
    print("%d crossings, %d failed" % (len(lines), len(failed | hold_failed)))
    return 1 if failed or hold_failed else 0


def minimum_side(groups, crossings, periods, capture, spec, netlist):
    """Hold of the register pairs at both corners and the skew of gray pointers."""
    corners = None
    lines = []
    failed = set()
    for (kind, name, forward), entry in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0] or "")):
        rows = match_row(crossings, kind, forward, name) if kind else []
        label = rows[0]["name"] if rows else "not in Table 11"
        earliest = "-" if entry["earliest"] is None else "%.3f%s" % (entry["earliest"], "*" if entry["estimated"] else "")
        hold = "-" if entry["hold"] is None else "%.3f" % entry["hold"]
        rule, slow, fast, limit, result = "-", "-", "-", "-", "-"

        if kind == "register pair" and entry["pairs"]:
            if corners is None:
                fraction, skew = read_corners(spec)
                phase = netlist.capture_phase() * periods["sdram"]
                corners = (fraction, skew, {"sdram": 0.0, "capture": phase})
            fraction, skew, origin = corners
            worst_slow = worst_fast = None
            for early, launch, launch_edge, target, sink_edge, requirement in entry["pairs"]:
                period = periods[target]
                launched = origin[launch] + (period / 2 if launch_edge == "fall" else 0.0)
                edge = origin[target] + (period / 2 if sink_edge == "fall" else 0.0)
                # the capture edge just before the one that takes the data
                offset = launched - (edge + (math.floor((launched - edge) / period) + 1) * period - period)
                at_slow = offset + early - requirement - skew
                at_fast = offset + fraction * early - requirement - skew
                worst_slow = at_slow if worst_slow is None else min(worst_slow, at_slow)
                worst_fast = at_fast if worst_fast is None else min(worst_fast, at_fast)
            rule, slow, fast, limit = "hold", "%.3f" % worst_slow, "%.3f" % worst_fast, "0.000"
            result = "PASS" if min(worst_slow, worst_fast) >= 0 else "FAIL"

        elif kind == "async_fifo" and entry["buses"] and rows:
            spread = max(latest - early for latest, early in entry["buses"].values())
            bound = min(value for value in (bound_value(row, forward[1], periods, capture) for row in rows)
                        if value is not None)
            rule, slow, limit = "skew", "%.3f" % spread, "%.3f" % bound
            result = "PASS" if spread <= bound else "FAIL"

        if result == "FAIL":
            failed.add((kind, name, forward))
        lines.append("%-22s %-44s %9s %7s %-5s %8s %8s %8s  %s" % (
            label, name, earliest, hold, rule, slow, fast, limit, result))
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Check routed clock crossings against Table 11.")
    parser.add_argument("run", help="place-and-route folder with report.json and routed.json")
    parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.rst"))
    arguments = parser.parse_args()

    # Deep carry chains exceed the default recursion limit, so the walk runs on a large stack.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = {}

    def run():
        try:
            outcome["status"] = check(arguments.run, arguments.spec)
        except CheckError as error:
            print("crossing_check: %s" % error, file=sys.stderr)
            outcome["status"] = 2

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome.get("status", 2))


if __name__ == "__main__":
    main()
