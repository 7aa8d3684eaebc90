#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Planted faults in copies of the design
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutation", "faults.tsv")
COLUMNS = ["id", "path", "line", "hash", "operator", "status"]

# Fixed operator list: name, pattern, replacement, kinds of file
OPERATORS = [
    ("eq_to_ne",      r"(?<![=!<>])==(?!=)",  "!=",      "rtl"),
    ("ne_to_eq",      r"!=(?!=)",             "==",      "rtl"),
    ("and_to_or",     r"&&",                  "||",      "rtl"),
    ("plus_to_minus", r"(?<=\w|\)) \+ (?=\w|\()", " - ", "rtl"),
    ("lt_to_le",      r"(?<=\w|\)) < (?=\w|\()",  " <= ", "rtl"),
    ("bit_flip",      r"1'b([01])",           None,      "rtl"),
    ("const_plus_one", r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None, "rtl"),
    ("frequency_low", r"FREQUENCY PORT \"(\w+)\" ([0-9.]+) MHZ", None, "lpf"),
    ("io_type_swap",  r"IO_TYPE=LVCMOS33",    "IO_TYPE=LVCMOS25", "lpf"),
]

# The check that must catch a fault in each part of the tree
CHECKS = [
    ("rtl/core/taylor_engine.sv", "bash tests/unit/taylor_engine/run.sh"),
    ("rtl/core/hit_finder.sv",    "bash tests/unit/hit_finder/run.sh"),
    ("rtl/core/tile_buffer.sv",   "bash tests/unit/tile_buffer/run.sh"),
    ("rtl/core/shear_reader.sv",  "bash tests/unit/tile_buffer/run.sh"),
    ("rtl/block/tile_gain.sv",    "bash tests/unit/tile_gain/run.sh"),
    ("rtl/block/normalizer.sv",   "bash tests/unit/tile_gain/run.sh"),
    ("rtl/block/",                "bash tests/unit/block_path/run.sh"),
    ("rtl/link/",                 "bash tests/unit/link_rx/run.sh"),
    ("rtl/sdram/sdram_timer.sv",  "bash tests/unit/sdram_timer/run.sh"),
    ("rtl/sdram/sdram_channel.sv", "bash tests/unit/block_path/run.sh"),
    ("rtl/sdram/sdram_port.sv",   "bash tests/unit/block_path/run.sh"),
    ("rtl/sdram/sdram_relay.sv",  "bash tests/unit/block_path/run.sh"),
    ("rtl/sdram/sdram_sender.sv", "bash tests/unit/block_path/run.sh"),
    ("rtl/sdram/",                "bash tests/unit/sdram_ctrl/run.sh"),
    ("rtl/common/stream_stage.sv", "bash tests/unit/stream_stage/run.sh"),
    ("rtl/common/",               "bash tests/unit/crossing/run.sh"),
    ("constraints/",              "python3 tools/pinplan.py constraints/dedop.lpf"),
]

DRAW_PATHS = ["rtl/core", "rtl/block", "rtl/link", "rtl/sdram", "rtl/common"]


def line_hash(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:12]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "rtl"


def applicable(text, operator):
    name, pattern, _, kind = operator
    stripped = text.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return False
    if kind == "rtl" and re.match(r"\s*(localparam|parameter|module|import|`|//)", text):
        return False
    return re.search(pattern, text) is not None


def mutate_line(text, operator_name):
    for name, pattern, replacement, _ in OPERATORS:
        if name != operator_name:
            continue
        if name == "bit_flip":
            return re.sub(pattern, lambda m: "1'b" + ("0" if m.group(1) == "1" else "1"),
                          text, count=1)
        if name == "const_plus_one":
            return re.sub(pattern, lambda m: str(int(m.group(1)) + 1), text, count=1)
        if name == "frequency_low":
            return re.sub(pattern, lambda m: 'FREQUENCY PORT "%s" %s MHZ'
                          % (m.group(1), "%g" % (float(m.group(2)) * 0.9)), text, count=1)
        return re.sub(pattern, replacement, text, count=1)
    raise ValueError("unknown operator " + operator_name)


def read_table():
    rows = []
    if os.path.exists(TABLE):
        for line in open(TABLE):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit("mutate: malformed row in faults.tsv: " + line.strip())
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def find_line(path, number, digest):
    """The file's lines and the index of the faulted line, or None if gone."""
    full = os.path.join(ROOT, path)
    if not os.path.isfile(full):
        return None, None
    lines = open(full).read().split("\n")
    matches = [index for index, text in enumerate(lines) if line_hash(text) == digest]
    if not matches:
        return lines, None
    return lines, min(matches, key=lambda index: (abs(index + 1 - number), index))


def draw(count, seed, paths, lpf):
    rows = read_table()
    used = {(row["path"], row["hash"], row["operator"]) for row in rows}
    rng = random.Random(seed)
    candidates = []
    files = []
    for top in paths:
        for directory, _, names in os.walk(os.path.join(ROOT, top)):
            for name in sorted(names):
                if name.endswith(".sv") and not name.endswith("_pkg.sv"):
                    files.append(os.path.relpath(os.path.join(directory, name), ROOT))
    if lpf:
        files.append("constraints/dedop.lpf")
    for path in sorted(files):
        if check_for(path) is None:
            continue
        for number, text in enumerate(open(os.path.join(ROOT, path)).read().split("\n"), 1):
            for operator in OPERATORS:
                if operator[3] == kind_of(path) and applicable(text, operator):
                    key = (path, line_hash(text), operator[0])
                    if key not in used:
                        candidates.append((path, number, line_hash(text), operator[0]))
    rng.shuffle(candidates)
    next_id = max([int(row["id"]) for row in rows], default=0) + 1
    new = candidates[:count]
    fresh = not os.path.exists(TABLE) or os.path.getsize(TABLE) == 0
    with open(TABLE, "a") as table:
        if fresh:
            table.write("# " + "\t".join(COLUMNS) + "\n")
        for path, number, digest, operator in new:
            table.write("\t".join([str(next_id), path, str(number), digest, operator, "open"]) + "\n")
            print(f"drew {next_id}: {path}:{number} {operator}")
            next_id += 1
    return 0


def copy_tree(prefix):
    work = tempfile.mkdtemp(prefix=prefix, dir=os.environ.get("TMPDIR", "/tmp"))
    for part in ["rtl", "sim", "tests", "model", "tools", "flow", "constraints", "doc", "Makefile"]:
        source = os.path.join(ROOT, part)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(work, part),
                            ignore=shutil.ignore_patterns("__pycache__"))
        elif os.path.exists(source):
            shutil.copy(source, work)
    os.makedirs(os.path.join(work, "build"), exist_ok=True)
    return work


def run_check(work, command):
    """Exit code and output of a check in a tree copy, or None on a time-out."""
    try:
        result = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True,
                                timeout=1800)
    except subprocess.TimeoutExpired:
        return None, ""
    return result.returncode, result.stdout + result.stderr


def check_items(output):
    """Pass or fail of every named item that a check reports: lines 'PASS x'
    and 'FAIL x' at the start of a line, and 'x: N passed, M failed'."""
    items = {}
    for line in output.split("\n"):
        match = re.match(r"(PASS|FAIL):? +([^:(]+?) *(?:[:(]|$)", line)
        if match:
            name, ok = match.group(2), match.group(1) == "PASS"
        else:
            match = re.match(r"([\w.-]+): [0-9]+ passed, ([0-9]+) failed$", line)
            if not match:
                continue
            name, ok = match.group(1), match.group(2) == "0"
        items[name] = items.get(name, True) and ok
    return items


def run_one(row, keep):
    """Status, detail and check output of one fault."""
    path = row["path"]
    lines, index = find_line(path, int(row["line"]), row["hash"])
    if lines is None:
        return "line gone", f"{path} no longer exists", ""
    if index is None:
        return "line gone", f"no line of {path} has the hash {row['hash']}", ""
    moved = f"line {row['line']} is now line {index + 1} | " if index + 1 != int(row["line"]) else ""
    original = lines[index]
    mutated = mutate_line(original, row["operator"])
    if mutated == original:
        return "not applied", moved + f"{row['operator']} does not match: {original.strip()}", ""
    command = check_for(path)
    if command is None:
        return "no check", moved + f"no check owns {path}", ""
    work = copy_tree(f"mutant{row['id']}_")
    try:
        lines[index] = mutated
        open(os.path.join(work, path), "w").write("\n".join(lines))
        code, output = run_check(work, command)
        if code is None:
            return "timed out", moved + f"{command} ran past 1800 s", ""
        tail = output.strip().split("\n")[-3:]
        detail = moved + f"{original.strip()}  ->  {mutated.strip()} | exit {code}: " + " / ".join(tail)
        return ("caught" if code != 0 else "missed"), detail, output
    finally:
        if not keep:
            shutil.rmtree(work, ignore_errors=True)


def known_misses():
    names = set()
    listing = os.path.join(ROOT, "tests", "known_misses.txt")
    if os.path.exists(listing):
        for line in open(listing):
            if line.strip() and not line.startswith("#"):
                names.add(line.split()[0])
    return names


def step_name(command):
    match = re.search(r"tests/unit/(\w+)/run\.sh", command)
    if match:
        return "unit_" + match.group(1)
    return "pinplan" if "pinplan.py" in command else command


def locate():
    rows = read_table()
    gone = 0
    for row in rows:
        lines, index = find_line(row["path"], int(row["line"]), row["hash"])
        if index is None:
            gone += 1
            where = "LINE GONE"
        elif index + 1 != int(row["line"]):
            where = f"moved to line {index + 1}"
        else:
            where = "in place"
        if index is not None:
            others = [str(number + 1) for number, text in enumerate(lines)
                      if number != index and line_hash(text) == row["hash"]]
            if others:
                where += (", same text at line " if len(others) == 1 else ", same text at lines ") + \
                         ", ".join(others)
        print(f"{row['id']:>4} {row['path']}:{row['line']} {row['operator']} {row['status']}: {where}")
    print(f"{len(rows) - gone} found, {gone} gone")
    return 0 if gone == 0 else 1


def run(ids, ci, keep):
    rows = read_table()
    if not rows:
        print("mutate: the fault table is empty")
        return 1
    if ids:
        unknown = sorted(set(ids) - {row["id"] for row in rows}, key=int)
        if unknown:
            print("mutate: no fault " + ", ".join(unknown) + " in the table")
            return 1
        rows = [row for row in rows if row["id"] in ids]
    elif ci:
        # the first constraint fault plus the first RTL faults, at least three in all
        lpf = [row for row in rows if row["path"].endswith(".lpf")][:1]
        rtl = [row for row in rows if not row["path"].endswith(".lpf")
               and row["status"] != "equivalent"][:int(os.environ.get("MUTANTS", "3"))]
        rows = lpf + rtl
        if not lpf or len(rows) < 3:
            print("mutate: CI needs a constraint fault and at least three faults in the table")
            return 1

    # A failing check only counts when the same check passes on the unmutated
    # tree, or when an item that passes there fails here. In CI every unit
    # test has just run on the same tree, so only the checks listed as known
    # misses are run again unmutated.
    listed = known_misses()
    baselines = {}

    def baseline(command):
        if command not in baselines:
            if ci and step_name(command) not in listed:
                baselines[command] = (0, "")
            else:
                work = copy_tree("unmutated_")
                try:
                    baselines[command] = run_check(work, command)
                finally:
                    shutil.rmtree(work, ignore_errors=True)
        return baselines[command]

    # A gone line fails the run even for an equivalent fault, so the row is
    # taken out of the table rather than skipped unseen.
    # Each fault runs its check in a tree copy of its own, several at once.
    with concurrent.futures.ThreadPoolExecutor(int(os.environ.get("MUTANT_JOBS", "4"))) as pool:
        outcomes = list(pool.map(lambda row: run_one(row, keep), rows))

    caught = missed = 0
    gone = []
    for row, (status, detail, output) in zip(rows, outcomes):
        if status == "caught":
            code, reference = baseline(check_for(row["path"]))
            if code is None:
                status = "undecided"
                detail += " | the unmutated check ran past 1800 s"
            elif code != 0:
                before = check_items(reference)
                after = check_items(output)
                newly = [name for name, ok in before.items() if ok and not after.get(name, False)]
                if newly:
                    detail += " | the unmutated check fails too, items failing only here: " + \
                              ", ".join(newly)
                else:
                    status = "undecided"
                    detail += " | the unmutated check fails as well, on the same items"
        note = " (listed as equivalent)" if row["status"] == "equivalent" else ""
        label = "LINE GONE" if status == "line gone" else status
        print(f"{row['id']:>4} {label:11s} {row['path']}:{row['line']} {row['operator']}{note}")
        if detail:
            print("       " + detail)
        if status == "caught":
            caught += 1
        elif status == "line gone":
            gone.append(row["id"])
            missed += 1
        elif row["status"] != "equivalent":
            missed += 1
    if gone:
        print("mutate: line gone for fault " + ", ".join(gone) + "; each such row leaves faults.tsv "
              "and a replacement is drawn")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, default=1)
    draw_parser.add_argument("--path", action="append")
    draw_parser.add_argument("--lpf", action="store_true")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--ids")
    run_parser.add_argument("--ci", action="store_true")
    run_parser.add_argument("--keep", action="store_true")
    sub.add_parser("locate")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        return draw(arguments.count, arguments.seed, arguments.path or DRAW_PATHS, arguments.lpf)
    if arguments.command == "locate":
        return locate()
    return run(arguments.ids.split(",") if arguments.ids else None, arguments.ci, arguments.keep)


if __name__ == "__main__":
    sys.exit(main())
