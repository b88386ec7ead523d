#!/usr/bin/env python3
"""Point a patched copy's design.json at the files of the copy."""
import json
import os
import sys

copy = sys.argv[1].rstrip("/")
path = os.path.join(copy, "design.json")
design = json.load(open(path))


def moved(name):
    target = os.path.join(copy, name)
    if not os.path.exists(target):
        sys.exit("copy_design: %s is not in the copy" % target)
    return target


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"] or []] or []
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"] or []] or []
bench["data"] = [moved(name) for name in bench["data"] or []]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
