#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires, for an equivalence job whose reference lacks them."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_outputs.py NETLIST OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("strip_outputs: module %s not found in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("strip_outputs: no port %s in %s" % (", ".join(missing), top))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("strip_outputs: no output declaration of %s" % port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
