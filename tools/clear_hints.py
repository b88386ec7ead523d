#!/usr/bin/env python3
"""Write the register relation between the 1.0 netlist (A) and a netlist without the clear mask (B)."""
import sys

# In the clk_qtr cycle after a clear starts, A has emptied stage2_valid_q and B still holds the
# record read at the clear's edge. That cycle is the only one in which B shows clear_q set with
# clear_address_q at 0, and in it stage1_valid_q is empty, because accept was low, and the register
# file answers the COMMAND write (ANSWER, address 0x0004). The clear owns the write port then,
# forward_q stays low, and the register file reads stats_busy only for STATUS and STATMEM, so the
# extra valid bit is unseen. The checker proves the relation, it does not take it on trust.
CLEAR_STARTED = (
    [("u_stats/clear_q", 1)]
    + [("u_stats/clear_address_q[%d]" % bit, 0) for bit in range(6)]
    + [("u_stats/stage1_valid_q[%d]" % lane, 0) for lane in range(4)]
    + [("u_regs/state_q[%d]" % bit, (2 >> bit) & 1) for bit in range(2)]
    + [("u_regs/address_q[%d]" % bit, (0x0004 >> bit) & 1) for bit in range(16)]
)
LANES = 4


def read_ladder(path):
    registers = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] == "stage":
            continue
        if len(fields) != 6:
            sys.exit("clear_hints: unreadable line in %s: %s" % (path, line.strip()))
        source, fate, instance, pin, polarity = fields[:5]
        if fate == "kept":
            registers[source] = (instance, polarity == "inverted")
    return registers


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clear_hints.py LADDER_A LADDER_B OUT")
    ladders = {"A": read_ladder(sys.argv[1]), "B": read_ladder(sys.argv[2])}
    words = {}

    # each register's value as an expression of the word on its output pin
    def value(side, source):
        if source not in ladders[side]:
            sys.exit("clear_hints: %s is not a kept register of %s" % (source, sys.argv[1 if side == "A" else 2]))
        instance, inverted = ladders[side][source]
        if (side, source) not in words:
            words[(side, source)] = ("%s%d" % (side.lower(), len(words)), instance)
        name = words[(side, source)][0]
        return "~" + name if inverted else name

    maps = []
    for lane in range(LANES):
        target = "u_stats/stage2_valid_q[%d]" % lane
        pin = value("A", target)
        held = value("B", target)
        started = " & ".join(value("B", source) if level else "~" + value("B", source) for source, level in CLEAR_STARTED)
        masked = "(%s & ~(%s))" % (held, started)
        if pin.startswith("~"):
            maps.append("map %s = ~%s" % (pin[1:], masked))
        else:
            maps.append("map %s = %s" % (pin, masked))

    with open(sys.argv[3], "w") as out:
        for name, instance in sorted(words.values()):
            side = "A" if name.startswith("a") else "B"
            out.write("word %s = %s:@q:%s\n" % (name, side, instance))
        out.write("# the clk_qtr cycle after a clear starts: sweep at word 0, first stage empty, COMMAND answer pending\n")
        out.write("\n".join(maps) + "\n")


if __name__ == "__main__":
    main()
