#!/usr/bin/env python3
"""Make a derivative level's design files in its copy.

The copy holds the patched sources and the flow, laid out like the project's root, so that the flow runs
inside it unchanged. Two design files come out of the copy's design.json:
- design.json, for the flow inside the copy: paths as in the project, clk_sym at the level's period;
- signoff_design.json, for the sign-off, which runs from the project's root: the same, with every path
  pointing into the copy (as eco/copy_design.py does for an ECO's copy).
"""
import json
import os
import sys

copy, period = sys.argv[1].rstrip("/"), float(sys.argv[2])
path = os.path.join(copy, "design.json")
design = json.load(open(path))

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_sym"]
if len(clocks) != 1:
    sys.exit("flow/derivative_copy.py: design.json has %d clk_sym entries" % len(clocks))
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
design["flow"]["sdc"] = ["constraints/pdnp_func.sdc"]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")


def moved(name):
    target = os.path.join(copy, name)
    if not os.path.exists(target):
        sys.exit("flow/derivative_copy.py: %s is not in the copy" % target)
    return target


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"] or []] or []
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"] or []] or []
bench["data"] = [moved(name) for name in bench["data"] or []]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
signoff = os.path.join(copy, "signoff_design.json")
json.dump(design, open(signoff, "w"), indent=2)
open(signoff, "a").write("\n")
