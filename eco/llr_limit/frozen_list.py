#!/usr/bin/env python3
"""Write, or with --check compare, the swept gates of the ECO into the frozen exceptions of its sign-off."""
import re
import sys

BEGIN = "  # gates of the old cones that the insertion stage swept, written by eco/llr_limit/frozen_list.py\n"
END = "  # end of the swept gates\n"

check = sys.argv[1] == "--check"
swept_path, config_path = sys.argv[-2:]
names = [line.strip() for line in open(swept_path) if line.strip()]
if not names:
    sys.exit("frozen_list: %s lists no swept gate" % swept_path)
for name in names:
    if not re.fullmatch(r"[\w$.\\\[\]/]+", name):
        sys.exit("frozen_list: unexpected name '%s'" % name)
config = open(config_path).read()
if config.count(BEGIN) != 1 or config.count(END) != 1:
    sys.exit("frozen_list: %s has no single block of swept gates" % config_path)
head, rest = config.split(BEGIN)
_, tail = rest.split(END)
block = "".join('  "%s",\n' % name.replace("\\", "") for name in names)
updated = head + BEGIN + block + END + tail
if check:
    if updated != config:
        sys.exit("frozen_list: the swept gates of %s differ from %s; run make eco-frozen-list" % (config_path, swept_path))
    print("frozen_list: %d swept gates listed" % len(names))
else:
    open(config_path, "w").write(updated)
