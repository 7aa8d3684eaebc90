#!/usr/bin/env python3
# ============================================================================
# generate.py
# Expected records and stimulus of the top-level cases
# ============================================================================

import argparse
import glob
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.scenario import expected, expected_lines    # noqa: E402
from model.stimulus import write_case                  # noqa: E402


def names():
    return sorted(os.path.basename(p)[: -len(".json")] for p in glob.glob(os.path.join(HERE, "*.json")))


UPGRADE_SETTINGS = ("chain_enable", "chain_chan_tol", "chain_drift_tol")


def writes_of(case):
    yield from case.get("settings", {})
    for item in case.get("stream", []):
        yield from item.get("commit", {})
        yield from item.get("writes", {})


def upgrade_needed(case):
    return any(name in UPGRADE_SETTINGS or name.startswith("mask") for name in writes_of(case))


def load(name):
    path = os.path.join(HERE, name + ".json")
    if not os.path.exists(path):
        raise SystemExit(f"no case {name!r} (looked for {path})")
    with open(path) as handle:
        case = json.load(handle)

    # The release 1.0 card answers these registers with status ADDRESS, so
    # such a case must ask for the field upgrade build.
    if upgrade_needed(case) and case.get("field_upgrade") != 1:
        raise ValueError(f"case {name} writes the mask or chaining settings without \"field_upgrade\": 1")
    if case.get("field_upgrade", 0) not in (0, 1):
        raise ValueError(f"case {name}: field_upgrade is 0 or 1")
    return case


def expected_text(name):
    _, records = expected(load(name))
    return "\n".join(expected_lines(records)) + "\n"


def check(selected):
    passed = failed = 0
    for name in selected:
        path = os.path.join(HERE, name + ".expected.hex")
        try:
            text = expected_text(name)
        except Exception as error:                     # a case that cannot build fails
            print(f"FAIL {name}: {type(error).__name__}: {error}")
            failed += 1
            continue
        if not os.path.exists(path):
            print(f"FAIL {name}: {os.path.relpath(path, ROOT)} missing")
            failed += 1
            continue
        with open(path) as handle:
            committed = handle.read()
        if committed == text:
            print(f"PASS {name}: {text.count(chr(10))} lines")
            passed += 1
        else:
            old, new = committed.splitlines(), text.splitlines()
            first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            print(f"FAIL {name}: differs from line {first + 1} ({len(old)} committed, {len(new)} regenerated)")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not selected else 0


def write(selected):
    for name in selected:
        with open(os.path.join(HERE, name + ".expected.hex"), "w") as handle:
            handle.write(expected_text(name))
        print(f"wrote {name}.expected.hex")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="top-level case generator")
    parser.add_argument("names", nargs="*", help="cases (default all)")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true", help="regenerate and compare")
    action.add_argument("--write", action="store_true", help="rewrite the expected files")
    action.add_argument("--out", help="write stimulus.txt and expected.hex of each case under OUT/<name>")
    parser.add_argument("--channels", type=int, help="row length (default the case's own)")
    args = parser.parse_args(argv)

    selected = args.names or names()
    if args.check:
        return check(selected)
    if args.write:
        return write(selected)
    for name in selected:
        stream, lines = write_case(load(name), os.path.join(args.out, name), args.channels)
        print(f"{name}: {len(stream.lines)} stimulus lines, {len(lines)} expected lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
