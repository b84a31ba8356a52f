#!/usr/bin/env python3
"""Copy a netlist from the layout with one fault in it, for the equivalence proofs to find.

--invert-port PORT: the buffer that drives output port PORT becomes an inverter of the same
drive. --swap-pins INSTANCE PIN PIN: the nets at two input pins of one instance change places.
Exit 1 when the netlist does not hold what the fault needs, exactly once.

usage: one_fault.py NETLIST COPY (--invert-port PORT | --swap-pins INSTANCE PIN PIN)
"""
import argparse
import re
import sys


def invert_port(text, port):
    # A buffer's pins may stand in either order in the instance
    statement = re.compile(r"^(\s*)sg13g2_buf_(\d+)(\s+\S+\s*\()([^;]*?)\)\s*;", re.M)
    output = re.compile(r"\.X(\(\s*%s\s*\))" % re.escape(port))
    found = [match for match in statement.finditer(text) if output.search(match.group(4))]
    if len(found) != 1:
        sys.exit("one_fault: %d buffers drive port %s" % (len(found), port))
    match = found[0]
    pins = output.sub(r".Y\1", match.group(4))
    inverter = "%ssg13g2_inv_%s%s%s);" % (match.group(1), match.group(2), match.group(3), pins)
    return text[:match.start()] + inverter + text[match.end():]


def swap_pins(text, instance, first, second):
    header = re.compile(r"^\s*\w+\s+%s\s*\(" % re.escape(instance), re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        sys.exit("one_fault: %d instances named %s" % (len(found), instance))
    start = found[0].end()
    end = text.index(";", start)
    body = text[start:end]
    nets = {}
    for pin in (first, second):
        connection = re.findall(r"\.%s\(([^()]*)\)" % re.escape(pin), body)
        if len(connection) != 1:
            sys.exit("one_fault: instance %s has no single connection at pin %s" % (instance, pin))
        nets[pin] = connection[0]
    for pin, other in ((first, second), (second, first)):
        body = re.sub(r"\.%s\([^()]*\)" % re.escape(pin), lambda match: ".%s(%s)" % (pin, nets[other]), body)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--invert-port", metavar="PORT")
    fault.add_argument("--swap-pins", nargs=3, metavar=("INSTANCE", "PIN", "PIN"))
    options = parser.parse_args()
    text = open(options.netlist).read()
    if options.invert_port:
        changed = invert_port(text, options.invert_port)
    else:
        changed = swap_pins(text, *options.swap_pins)
    if changed == text:
        sys.exit("one_fault: the netlist did not change")
    open(options.copy, "w").write(changed)


if __name__ == "__main__":
    main()
