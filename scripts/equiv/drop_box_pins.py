#!/usr/bin/env python3
"""Leave input pins of a black box out of an equivalence check, on both sides.

The top's RTL joins each partition's scan inputs to the top's scan_in ports, and the netlist
joins them to the end of a chain through the top's registers. With scan held off the partition
does not read them: its own proof holds its scan inputs free under scan_en 0. So the pins are
taken off the box's ports and off every instance of the box in each netlist, and the check
compares the partitions at their other pins. The files are changed where they are.

usage: drop_box_pins.py --box MODULE --pin PIN [--pin PIN ...] --boxes FILE NETLIST [NETLIST ...]

Exit 1 when the box or a pin is missing, when an instance lacks a pin, or when the netlists hold
unlike numbers of instances of the box.
"""
import argparse
import re
import sys


def skip_escaped(text, at):
    """Index after an escaped identifier that starts at text[at] == '\\'."""
    while at < len(text) and not text[at].isspace():
        at += 1
    return at


def closing(text, at):
    """Index of the parenthesis that closes the one at text[at]."""
    depth = 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            at = skip_escaped(text, at)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return at
        at += 1
    raise ValueError("unbalanced parentheses")


def drop_connection(body, pin):
    """The instance's port list without .pin(...), and whether the pin was there."""
    match = re.search(r"\.%s\s*\(" % re.escape(pin), body)
    if match is None:
        return body, False
    end = closing(body, match.end() - 1) + 1
    before = body[:match.start()].rstrip()
    after = body[end:].lstrip()
    if after.startswith(","):
        return body[:match.start()] + after[1:].lstrip(), True
    if before.endswith(","):
        return before[:-1] + body[end:], True
    return before + body[end:], True


def drop_in_netlist(text, box, pins):
    """The netlist without the pins on any instance of box, and the number of instances."""
    pieces = []
    count = 0
    at = 0
    pattern = re.compile(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % re.escape(box), re.M)
    while True:
        match = pattern.search(text, at)
        if match is None:
            break
        open_at = match.end() - 1
        close_at = closing(text, open_at)
        body = text[open_at + 1:close_at]
        for pin in pins:
            body, found = drop_connection(body, pin)
            if not found:
                sys.exit("drop_box_pins: instance %s has no pin %s" % (match.group(1), pin))
        pieces.append(text[at:open_at + 1])
        pieces.append(body)
        at = close_at
        count += 1
    pieces.append(text[at:])
    return "".join(pieces), count


def drop_in_boxes(text, box, pins):
    """The box file with the pins taken off the box's header and declarations."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(box), text, re.S)
    if header is None:
        sys.exit("drop_box_pins: no box %s" % box)
    end = text.index("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    ports = text[header.end():end]
    for pin in pins:
        if pin not in names:
            sys.exit("drop_box_pins: box %s has no pin %s" % (box, pin))
        names.remove(pin)
        ports, removed = re.subn(r"^\s*input\s+(\[[^\]]+\]\s*)?%s\s*;\s*\n" % re.escape(pin), "", ports, flags=re.M)
        if removed != 1:
            sys.exit("drop_box_pins: pin %s of box %s is not one input" % (pin, box))
    return text[:header.start(1)] + ", ".join(names) + text[header.end(1):header.end()] + ports + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--box", required=True)
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    boxes = open(options.boxes).read()
    boxes = drop_in_boxes(boxes, options.box, options.pin)
    counts = {}
    texts = {}
    for netlist in options.netlists:
        texts[netlist], counts[netlist] = drop_in_netlist(open(netlist).read(), options.box, options.pin)
    if len(set(counts.values())) != 1 or 0 in counts.values():
        sys.exit("drop_box_pins: instances of %s: %s" % (options.box, counts))
    open(options.boxes, "w").write(boxes)
    for netlist, text in texts.items():
        open(netlist, "w").write(text)
    print("drop_box_pins: %s taken off %d instances of %s in each of %d netlists"
          % (", ".join(options.pin), counts[options.netlists[0]], options.box, len(options.netlists)))


if __name__ == "__main__":
    main()
