#!/usr/bin/env python3
# ============================================================================
# doc_check.py
# reStructuredText markup check of the documents
# ============================================================================
"""Parse each file with docutils and fail on any warning or error.

With no file named, every tracked .rst file of the repository is checked.
"""

import argparse
import io
import subprocess
import sys
from pathlib import Path

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("FAIL docutils is not installed")
    sys.exit(2)


def tracked_documents(root):
    result = subprocess.run(["git", "-C", str(root), "ls-files", "*.rst"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return sorted(path.relative_to(root) for path in root.rglob("*.rst")
                      if "build" not in path.relative_to(root).parts)
    return [Path(line) for line in result.stdout.split()]


def check(path):
    messages = io.StringIO()
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": messages,
                "input_encoding": "utf-8", "file_insertion_enabled": False,
                "raw_enabled": False}
    source = path.read_text(encoding="utf-8")
    docutils.core.publish_doctree(source, source_path=str(path), settings_overrides=settings)
    return [line for line in messages.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    files = args.files or [root / name for name in tracked_documents(root)]
    if not files:
        print("FAIL no document found")
        return 2

    failed = 0
    for path in files:
        try:
            messages = check(path)
        except (OSError, UnicodeDecodeError) as error:
            messages = [f"cannot read: {error}"]
        if messages:
            failed += 1
            print(f"FAIL {path}")
            for line in messages:
                print(f"     {line}")
    print(f"{len(files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
