#!/usr/bin/env python3
"""Writes the cells of a change as a Tcl list for the layout's ECO stage: the registers named by
--roots in a synthesized netlist of the patched RTL, with the fan-in cones of their D pins and of
the clock gates named by --gates, traced back to registers and ports. Each line of the output is

    cell NAME MASTER {PIN NET PIN NET ...}

where a NET is "new:NAME" for a net of the cone, "reg:NAME" for the output of a register of the
frozen design (which the ECO stage finds by its instance name), or "port:NAME" for a port.
No cell is written for a register outside the roots: the frozen design has it already.
Exits 2 where the netlist cannot be read or a root or gate is missing."""
import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def parse(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module header")
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in declaration.group(2).split(","):
            ports.add(name.strip())
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|prach_ant)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(3)):
            pins[pin] = net.strip()
        cells[match.group(2)] = (match.group(1), pins)
    if not cells:
        raise ValueError(f"{path}: no cell instances")
    return ports, cells


def is_register(master):
    return "dfr" in master or master.startswith("RM_") or master == "prach_ant"


def bare(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--roots", nargs="+", required=True, help="glob patterns of the new registers")
    parser.add_argument("--gates", nargs="*", default=[], help="names of the new clock gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        ports, cells = parse(args.netlist)
    except (OSError, ValueError) as error:
        print(f"cone_patch: {error}")
        return 2

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, master)

    roots = []
    for pattern in args.roots:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name in cells if regex.match(bare(name))]
        if not found:
            print(f"cone_patch: no register matches {pattern}")
            return 2
        roots += found
    for gate in args.gates:
        if not any(bare(name) == gate for name in cells):
            print(f"cone_patch: no clock gate {gate}")
            return 2
    gates = [name for name in cells if bare(name) in args.gates]

    cone = []
    seen = set()
    todo = []
    for name in roots + gates:
        seen.add(name)
        cone.append(name)
        for pin, net in cells[name][1].items():
            if pin not in OUTPUTS:
                todo.append(net)
    while todo:
        net = todo.pop()
        if net not in driver:
            continue
        name, master = driver[net]
        if name in seen or is_register(master) or master.startswith("sg13g2_slgcp"):
            continue
        seen.add(name)
        cone.append(name)
        for pin, source in cells[name][1].items():
            if pin not in OUTPUTS:
                todo.append(source)

    def reference(net):
        if net in ports:
            return f"port:{bare(net)}"
        if net in driver:
            name, master = driver[net]
            if name in seen:
                return f"new:{bare(net)}"
            return f"reg:{bare(name)}"
        if re.fullmatch(r"1'b[01]", net):
            return f"const:{net[-1]}"
        raise ValueError(f"net {net} has no driver")

    lines = []
    try:
        for name in cone:
            master, pins = cells[name]
            pairs = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            lines.append(f"cell {{{bare(name)}}} {master} {{{pairs}}}")
    except ValueError as error:
        print(f"cone_patch: {error}")
        return 2
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cone_patch: {len(cone)} cells ({len(roots)} registers, {len(gates)} clock gates) to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
