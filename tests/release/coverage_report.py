#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Line coverage per unit and reasons for unhit lines
# ============================================================================

import argparse
import os
import re
import sys

CLASSES = ("unmeasured", "unreachable", "safety", "gap")
GAP_PREFIX = "not covered by any CI test: "


class Entry:
    def __init__(self, where, file, kind, occurrence, text, category, reason):
        self.where = where
        self.file = file
        self.kind = kind
        self.occurrence = occurrence
        self.text = text
        self.category = category
        self.reason = reason
        self.lines = []
        self.problem = None

    def key(self):
        return "%s %s %d %s" % (self.file, self.kind, self.occurrence, self.text)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A source outside the checkout means data from another run, whose lines
# would otherwise drop out of the figure unseen.
def read_info(path, root):
    lines = {}
    foreign = set()
    current = None
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if text.startswith("SF:"):
                name = text[3:]
                if os.path.isabs(name):
                    name = os.path.relpath(os.path.realpath(name), os.path.realpath(root))
                if name.startswith("../"):
                    foreign.add(text[3:])
                current = lines.setdefault(name, {}) if name.startswith("rtl/") else None
            elif text.startswith("DA:") and current is not None:
                number, count = text[3:].split(",")[:2]
                current[int(number)] = current.get(int(number), 0) + int(count)
    return lines, foreign


# A trailing comment and the spacing are not part of a key, so that
# realigning a line or commenting it keeps its reason.
def normalize(text):
    return " ".join(re.sub(r"//.*$", "", text).split())


def indent(text):
    return len(text.expandtabs(8)) - len(text.expandtabs(8).lstrip())


def read_reasons(path):
    entries = []
    errors = []
    pending = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            where = "%s:%d" % (path, number)
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            if text[0].isspace():
                if pending is None:
                    errors.append("%s: reason without a key line before it" % where)
                    continue
                parts = text.split(None, 1)
                if len(parts) != 2 or parts[0] not in CLASSES:
                    errors.append("%s: expected a class (%s) and a reason" % (where, ", ".join(CLASSES)))
                elif (parts[0] == "gap") != parts[1].startswith(GAP_PREFIX):
                    errors.append("%s: a gap reason, and only a gap reason, starts with '%s'"
                                  % (where, GAP_PREFIX.strip()))
                else:
                    pending.category, pending.reason = parts
                    entries.append(pending)
                pending = None
                continue
            if pending is not None:
                errors.append("%s: key line without a reason line" % pending.where)
            parts = text.split(None, 3)
            if len(parts) != 4 or parts[1] not in ("line", "block") or not parts[2].isdigit() \
               or int(parts[2]) < 1:
                errors.append("%s: expected file, line or block, occurrence and source text" % where)
                pending = None
                continue
            pending = Entry(where, parts[0], parts[1], int(parts[2]), normalize(parts[3]), None, None)
    if pending is not None:
        errors.append("%s: key line without a reason line" % pending.where)
    return entries, errors


# ----------------------------------------------------------------------------
# Keys to line numbers
# ----------------------------------------------------------------------------
# A block runs from its key line to the line before the next one indented
# no deeper, or to that line itself when it closes the block at the same
# depth (end, endcase, endfunction).
def block_lines(source, start):
    depth = indent(source[start - 1])
    number = start
    for number in range(start + 1, len(source) + 1):
        text = source[number - 1]
        if not text.strip():
            continue
        if indent(text) < depth:
            return range(start, number)
        if indent(text) == depth:
            return range(start, number + 1 if text.strip().startswith("end") else number)
    return range(start, number + 1)


def locate(entries, sources):
    for entry in entries:
        source = sources.get(entry.file)
        if source is None:
            entry.problem = "file not in the coverage data"
            continue
        found = [number for number, text in enumerate(source, 1) if normalize(text) == entry.text]
        if len(found) < entry.occurrence:
            entry.problem = "source line not found (%d in the file)" % len(found)
            continue
        start = found[entry.occurrence - 1]
        entry.lines = list(block_lines(source, start)) if entry.kind == "block" else [start]


def key_for(source, number):
    text = normalize(source[number - 1])
    occurrence = sum(1 for line in source[:number] if normalize(line) == text)
    return occurrence, text


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--info", required=True)
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    args = parser.parse_args()

    lines, foreign = read_info(args.info, args.root)
    if foreign:
        print("FAIL %d sources in the coverage data lie outside %s, first %s" % (
            len(foreign), args.root, sorted(foreign)[0]))
        return 1
    if not lines:
        print("FAIL no RTL file in the coverage data")
        return 1
    sources = {}
    for path in lines:
        with open(os.path.join(args.root, path)) as handle:
            sources[path] = handle.read().split("\n")
        if max(lines[path]) > len(sources[path]):
            print("FAIL %s has fewer lines than its coverage data" % path)
            return 1

    entries, errors = read_reasons(os.path.join(args.root, args.reasons))
    for error in errors:
        print("FAIL %s" % error)
    locate(entries, sources)

    # first entry that holds a line gives its reason
    owner = {}
    for entry in entries:
        for number in entry.lines:
            owner.setdefault((entry.file, number), entry)

    row = "%-32s %7s %7s %8s"
    classes = "".join(" %11s" for _ in CLASSES + ("none",))
    report = [(row + classes) % (("unit or file", "lines", "hit", "percent") + CLASSES + ("none",))]
    per_unit = {}
    missed = []
    unexplained = []
    explained = {category: 0 for category in CLASSES}
    used = set()
    units = {}
    total_lines = total_hit = 0

    for path in sorted(lines):
        counts = lines[path]
        hit = sum(1 for count in counts.values() if count > 0)
        unit = os.path.dirname(path)
        units.setdefault(unit, [0, 0])
        units[unit][0] += len(counts)
        units[unit][1] += hit
        total_lines += len(counts)
        total_hit += hit
        source = sources[path]
        for number in sorted(counts):
            if counts[number] > 0:
                continue
            text = source[number - 1].strip() if number <= len(source) else ""
            entry = owner.get((path, number))
            tally = per_unit.setdefault(unit, dict.fromkeys(CLASSES + ("none",), 0))
            tally[entry.category if entry else "none"] += 1
            if entry is None:
                occurrence, key = key_for(source, number)
                unexplained.append("%s:%d\n    %s  line  %d  %s" % (path, number, path, occurrence, key))
                missed.append("%s:%d  %s\n    no reason recorded" % (path, number, text))
            else:
                explained[entry.category] += 1
                used.add(id(entry))
                missed.append("%s:%d  %s\n    %s: %s" % (path, number, text, entry.category, entry.reason))

    for entry in entries:
        if entry.problem is None and id(entry) not in used:
            entry.problem = "every line of it is hit or not measured"
    stale = [entry for entry in entries if entry.problem is not None]

    for unit in sorted(units):
        count, hit = units[unit]
        tally = per_unit.get(unit, dict.fromkeys(CLASSES + ("none",), 0))
        report.append((row + classes) % ((unit + "/", count, hit, "%.1f" % (100.0 * hit / max(count, 1)))
                                         + tuple(tally[c] for c in CLASSES + ("none",))))
    report.append("")
    for path in sorted(lines):
        counts = lines[path]
        hit = sum(1 for count in counts.values() if count > 0)
        report.append(row % (path, len(counts), hit, "%.1f" % (100.0 * hit / max(len(counts), 1))))
    total = 100.0 * total_hit / max(total_lines, 1)
    sums = tuple(sum(tally[c] for tally in per_unit.values()) for c in CLASSES + ("none",))
    report.append((row + classes) % (("total", total_lines, total_hit, "%.1f" % total) + sums))

    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(args.out, "missed.txt"), "w") as handle:
        handle.write("\n".join(missed) + "\n")

    # Summary
    print("\n".join(report))
    print()
    with_reason = sum(explained.values())
    print("%d lines not hit, %d with a reason (%s), %d without" % (
        len(missed), with_reason, ", ".join("%s %d" % (c, explained[c]) for c in CLASSES),
        len(unexplained)))
    gaps = [entry for entry in entries if entry.category == "gap" and id(entry) in used]
    if gaps:
        print("test gaps, lines not hit by any CI test:")
        for entry in gaps:
            count = sum(1 for number in entry.lines if lines[entry.file].get(number, 1) == 0)
            print("  %s, %s %d, %d line%s: %s" % (entry.file, entry.kind, entry.occurrence, count,
                                                "" if count == 1 else "s", entry.reason[len(GAP_PREFIX):]))

    status = 0 if not errors else 1
    verdict = "PASS" if total >= args.target else "FAIL"
    print("%s RTL line coverage %.1f %% (%d of %d lines, target %.1f %%)" % (
        verdict, total, total_hit, total_lines, args.target))
    status |= verdict == "FAIL"

    if unexplained:
        print("FAIL %d unhit lines without a reason, each with a key for %s:" % (
            len(unexplained), args.reasons))
        for text in unexplained:
            print("  " + text.replace("\n", "\n  "))
        status = 1
    else:
        print("PASS every unhit line has a reason")

    # A stale entry fails as an unexpected pass does in CI, so that the file
    # always describes the run and a closed test gap is taken off the list.
    if stale:
        print("FAIL %d stale reasons:" % len(stale))
        for entry in stale:
            print("  %s: %s\n    %s" % (entry.where, entry.problem, entry.key()))
        status = 1
    else:
        print("PASS no stale reason")
    return status


if __name__ == "__main__":
    sys.exit(main())
