#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some output ports turned into internal wires.

The equivalence check compares the RTL, whose scan outputs are tied low, with a netlist
whose scan outputs carry the stitched chains. Both sides leave those ports out: the
reference through its own option, the netlist through this copy.

usage: drop_outputs.py NETLIST COPY PORT [PORT ...]
"""
import re
import sys


def main():
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        declaration = re.search(r"^\s*output\s+(\[[^\]]+\]\s*)?%s\s*;\s*$" % re.escape(port), text, re.M)
        if declaration is None:
            sys.exit("drop_outputs: no output port %s in %s" % (port, source))
        width = declaration.group(1) or ""
        text = text[:declaration.start()] + "\n wire %s%s;" % (width, port) + text[declaration.end():]
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit("drop_outputs: port %s missing from the module header" % port)
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
