#!/usr/bin/env python3
"""Runs the layout check on the built layout and on each damaged copy in tests/cases/layout."""

import glob
import json
import os
import re
import subprocess
import sys
import tempfile

CHECK = [sys.executable, "tests/check_layout.py"]


def run(start, placed):
    result = subprocess.run(CHECK + ["--start", start, "--placed", placed], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    start = sys.argv[1] if len(sys.argv) > 1 else "build/flow/3_scan_swap.def"
    placed = sys.argv[2] if len(sys.argv) > 2 else "build/flow/6_place_detail.def"
    passed = failed = 0

    code, output = run(start, placed)
    if code == 0:
        passed += 1
        print("PASS the built layout meets every rule")
    else:
        failed += 1
        print("FAIL the built layout:\n" + output)

    sources = {"start": start, "placed": placed}
    for path in sorted(glob.glob("tests/cases/layout/*.json")):
        with open(path) as handle:
            case = json.load(handle)
        name = os.path.basename(path)
        with open(sources[case["file"]]) as handle:
            text = handle.read()
        damaged, count = re.subn(case["find"], case["replace"], text, count=1, flags=re.M)
        if count != 1:
            failed += 1
            print("FAIL %s: its pattern matches nothing in %s" % (name, sources[case["file"]]))
            continue
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, os.path.basename(sources[case["file"]]))
            with open(copy, "w") as handle:
                handle.write(damaged)
            files = dict(sources, **{case["file"]: copy})
            code, output = run(files["start"], files["placed"])
        rejected = code == 1 and re.search(r"^FAIL %s:" % re.escape(case["fails"]), output, re.M)
        if rejected:
            passed += 1
            print("PASS %s: rejected by rule '%s'" % (name, case["fails"]))
        else:
            failed += 1
            print("FAIL %s: %s was not rejected by rule '%s'\n%s" % (name, case["reason"], case["fails"], output))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
