#!/usr/bin/env python3
import re
import sys

# A hand-off SDC must be readable without this project or its tools installed.
SOURCE = re.compile(r"(?:^|[;\[{])\s*source\b")
ABSOLUTE = re.compile(r"(?:^|[\s{\"'=\[(])(~?/[^\s{}\"'\[\]]*)")
ENVIRONMENT = re.compile(r"\$(?:::)?env\(|\$\{?(?:FLOW_HOME|PDK_ROOT|PLATFORM)\b")


def misses(path):
    found = []
    with open(path, errors="replace") as file:
        lines = file.read().splitlines()
    if not any(line.startswith("create_clock") for line in lines):
        found.append("%s: no create_clock, not a constraint file" % path)
    for number, line in enumerate(lines, 1):
        command = "" if line.lstrip().startswith("#") else line
        if SOURCE.search(command):
            found.append("%s:%d sources a file: %s" % (path, number, line.strip()))
        for match in ABSOLUTE.finditer(line):
            found.append("%s:%d names the absolute path %s" % (path, number, match.group(1)))
        if ENVIRONMENT.search(command):
            found.append("%s:%d reads the environment: %s" % (path, number, line.strip()))
    return found


def main():
    if len(sys.argv) < 2:
        print("usage: standalone_sdc.py SDC...")
        return 2
    failed = False
    for path in sys.argv[1:]:
        try:
            found = misses(path)
        except OSError as error:
            found = ["%s: %s" % (path, error.strerror)]
        for miss in found[:20]:
            print("FAIL %s" % miss)
        if found:
            failed = True
        else:
            print("CHECK %s is standalone" % path)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
