#!/usr/bin/env python3
"""Shows the summary, figures and misses of a check's log and gives the check's verdict.

Every figure named after the exit status must be in the log.
"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: figures.py LOG EXIT_STATUS [FIGURE...]")
        return 2
    path, status, expected = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    figures = 0
    names = set()
    failed = status != 0
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("FIGURE"):
            if not re.fullmatch(r"FIGURE [a-z0-9_]+ -?\d+(\.\d+)?", line):
                print("FAIL %s: unparsed figure line '%s'" % (path, line))
                failed = True
                continue
            figures += 1
            names.add(line.split()[1])
            print(line)
        elif line.startswith("CHECK ") or "FAIL" in line:
            print(line)
    if not figures:
        print("FAIL %s: no figure" % path)
        failed = True
    for name in expected:
        if name not in names:
            print("FAIL %s: no figure %s" % (path, name))
            failed = True
    if status != 0 and not any("FAIL" in line for line in lines):
        # a crash or an error of the tool rather than a miss
        print("\n".join(lines[-5:]))
        print("FAIL %s: the check stopped with status %d" % (path, status))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
