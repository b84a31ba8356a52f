#!/usr/bin/env python3
"""Switching activity of a bench run on the netlists themselves, as SAIF on every cell output.

The simulator's SAIF of a run of the bench on the gate-level netlists names nets; the power
analysis takes activity only on pins. Each output pin of each cell gets the activity of the net
it drives, so that nothing is left to propagation.

The simulator does not dump the bench's clock, which it drives from a delay loop, so the
outputs of buffers and inverters on the ungated clock (the clock tree of a routed netlist) are
left to the analysis, which gives them the clock's own activity. Clock gate outputs are
dumped and annotated.

The simulator counts the time before the dump started as low. The dump starts at the first
valid input word after the first reset, at the time that the run's log gives (POWER dump starts
at N ps); that time is taken off the duration and off the low time of every net.

    netlist_activity.py --saif build/power/gates/idle.sim.saif --start 1866592 \
        --netlist build/power/netlist/prach_top.v --netlist build/power/netlist/prach_ant.v \
        --cells build/power/gates/cells.v --cells scripts/power/sg13g2_slgcp_1.sv \
        --out build/power/gates/idle.saif
"""

import argparse
import re
import sys

from activity import CLOCK_PORT, leaf_instances, read_netlists, write_node

SCOPE = ("prach_tb", "dut")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")


def cell_pins(paths):
    """Input and output pins of each cell model: module -> (inputs, outputs)."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            inputs = re.findall(r"\binput\s+(?:logic\s+|wire\s+)?(\w+)", match.group(2))
            outputs = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(\w+)", match.group(2))
            pins[match.group(1)] = (inputs, outputs)
    return pins


def clock_nets(modules, top, pins):
    """Nets of the ungated clock: the top's clock port, through hierarchy, buffers and inverters."""
    instances = []

    def walk(module, path):
        for cell_type, name, connections in modules[module][1]:
            instances.append((path, cell_type, name, connections))
            if cell_type in modules:
                walk(cell_type, path + (name,))

    walk(top, ())
    found = {((), CLOCK_PORT)}
    changed = True
    while changed:
        changed = False
        for path, cell_type, name, connections in instances:
            if cell_type in modules:
                for port, net in connections.items():
                    inner = (path + (name,), port)
                    if (path, net) in found and inner not in found:
                        found.add(inner)
                        changed = True
                continue
            inputs, outputs = pins.get(cell_type, ([], []))
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            if (path, connections.get(inputs[0], "")) in found:
                driven = (path, connections.get(outputs[0], ""))
                if driven not in found:
                    found.add(driven)
                    changed = True
    return found


def read_simulator_saif(path):
    """Duration, time scale and nets below the design: (instance path, net) -> (T0, T1, TC)."""
    nets = {}
    path_stack = []
    in_net = False
    duration = None
    timescale = "1ps"
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                timescale = line[len("(TIMESCALE"):].strip().rstrip(")").strip()
            elif line.startswith("(INSTANCE"):
                path_stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif path_stack:
                    path_stack.pop()
            elif in_net and tuple(path_stack[:2]) == SCOPE:
                match = NET_LINE.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    nets[(tuple(path_stack[2:]), name)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    if duration is None:
        sys.exit("netlist_activity.py: FAIL no duration in %s" % path)
    return duration, timescale, nets


class Activity:
    """Counter-like view of the nets' figures, in the shape that write_node takes."""

    def __init__(self):
        self.high_time = []
        self.toggles = []

    def add(self, high, toggles):
        self.high_time.append(high)
        self.toggles.append(toggles)
        return len(self.high_time) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--saif", required=True, help="simulator's SAIF of the run on the netlists")
    parser.add_argument("--start", type=int, required=True, help="time at which the dump started")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, one per level")
    parser.add_argument("--cells", action="append", required=True, help="cell models that name the output pins")
    parser.add_argument("--top", default="prach_top", help="top module of the netlists")
    parser.add_argument("--out", required=True, help="SAIF file to write")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit("netlist_activity.py: FAIL module %s is in none of the netlists" % arguments.top)
    pins_of = cell_pins(arguments.cells)
    clock = clock_nets(modules, arguments.top, pins_of)
    total, timescale, nets = read_simulator_saif(arguments.saif)
    duration = total - arguments.start
    if duration <= 0:
        sys.exit("netlist_activity.py: FAIL the dump starts at or after the end of the run")

    activity = Activity()
    tree = {}
    wanted = 0
    missing = []

    def annotate(path, leaf, pin, net):
        node = tree
        for name in path:
            node = node.setdefault(("instance", name), {})
        if leaf is not None:
            node = node.setdefault(("instance", leaf), {})
        low, high, toggles = nets[(path, net)]
        node.setdefault(("nets", None), []).append((pin, activity.add(high, toggles), False))

    # inputs of the top
    for port, width_range in modules[arguments.top][0]:
        if port == CLOCK_PORT:
            continue
        bits = [port] if width_range is None else ["%s[%d]" % (port, bit) for bit in range(min(width_range), max(width_range) + 1)]
        for bit in bits:
            wanted += 1
            if ((), bit) in nets:
                annotate((), None, bit, bit)
            else:
                missing.append(bit)

    # outputs of every cell that has a model; SRAMs have none and are left to their registers
    left_to_clock = 0
    for path, cell_type, name, pins in leaf_instances(modules, arguments.top, ()):
        for pin in pins_of.get(cell_type, ([], []))[1]:
            net = pins.get(pin, "")
            if net == "" or net.startswith("{"):
                continue
            if (path, net) in clock:
                left_to_clock += 1
                continue
            wanted += 1
            if (path, net) in nets:
                annotate(path, name, pin, net)
            else:
                missing.append("/".join(path + (name, pin)))

    with open(arguments.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        handle.write("(TIMESCALE %s)\n(DURATION %d)\n" % (timescale, duration))
        handle.write("(INSTANCE prach_tb\n(INSTANCE dut\n")
        write_node(handle, tree, duration, activity)
        handle.write(")\n)\n)\n")
    print("netlist_activity.py: %d of %d cell outputs and inputs annotated over %d %s; %d clock nets, %d outputs on them left to the clock"
          % (wanted - len(missing), wanted, duration, timescale, len(clock), left_to_clock))
    for name in missing[:20]:
        print("netlist_activity.py: not in the dump: %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
