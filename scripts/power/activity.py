#!/usr/bin/env python3
"""Switching activity of a bench run, mapped onto a gate-level netlist, written as SAIF.

The bench's run is dumped at the register-transfer level (VCD of prach_tb.dut). The netlist
keeps every register under its name, flattened below each level with the unit path as a prefix
(u_seq.exponent[0]$_DFF_P_), so each register output, each clock gate output, each SRAM output
and each input port of the top gets the activity of its signal in the dump. The power
analysis propagates the activity from these pins through the combinational cells.

The dump itself starts at the first valid input word after the first reset (power_dump.sv) and
ends with the run, so the reset and the empty cycles before the first occasion are left out.

    activity.py --vcd build/power/idle.vcd --netlist build/prach_top/synth/synth.v \
        --netlist build/prach_ant/synth/synth.v --top prach_top --out build/power/idle.saif
"""

import argparse
import re
import sys

SCOPE = "prach_tb.dut"
CLOCK_PORT = "clk"
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
CLOCK_GATE_OUTPUT = "GCLK"
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_OUTPUT = re.compile(r"_DOUT$")
REGISTER_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")


def plain_name(name):
    """Verilog identifier without its escape."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlists(paths):
    """Modules of the netlists: name -> (input ports with widths, instances (type, name, pin -> net))."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
            name = plain_name(match.group(1))
            inputs = []
            instances = []
            for statement in match.group(2).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                word = statement.split(None, 1)[0]
                if word == "input":
                    declared = re.match(r"input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
                    for port in declared.group(3).split(","):
                        if declared.group(1) is None:
                            inputs.append((plain_name(port), None))
                        else:
                            inputs.append((plain_name(port), (int(declared.group(1)), int(declared.group(2)))))
                    continue
                if word in DECLARATIONS:
                    continue
                instance = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)$", statement, flags=re.S)
                if instance is None:
                    continue
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\\\S+\s)*?)\s*\)", instance.group(3)):
                    pins[pin] = plain_name(net)
                instances.append((plain_name(instance.group(1)), plain_name(instance.group(2)), pins))
            modules[name] = (inputs, instances)
    return modules


def leaf_instances(modules, module, path):
    """Leaf cells below a module, as (hierarchical instance path, cell type, name, pin -> net)."""
    for cell_type, name, pins in modules[module][1]:
        if cell_type in modules:
            yield from leaf_instances(modules, cell_type, path + (name,))
        else:
            yield path, cell_type, name, pins


def expand(name, width_range):
    """Bit names of a declared signal."""
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def wanted_signals(modules, top, vcd_vectors):
    """Pins to annotate and the dump's signal bit that drives each.

    Returns a list of (instance path, leaf name or None for a top port, pin, bit name, inverted).
    """
    wanted = []
    inputs = modules[top][0]
    for port, width_range in inputs:
        if port == CLOCK_PORT:
            continue
        for bit in expand(port, width_range):
            wanted.append(((), None, bit, bit, False))
    for path, cell_type, name, pins in leaf_instances(modules, top, ()):
        prefix = ".".join(path + (name,))
        register = REGISTER_NAME.match(name)
        if register:
            source = ".".join(path + (register.group(1),))
            outputs = [pin for pin in ("Q", "Q_N") if pin in pins]
            if not outputs:
                continue
            for pin in outputs:
                wanted.append((path, name, pin, source, pin == "Q_N"))
        elif cell_type == CLOCK_GATE_CELL:
            wanted.append((path, name, CLOCK_GATE_OUTPUT, prefix + "." + CLOCK_GATE_OUTPUT, False))
        elif cell_type.startswith(MACRO_PREFIX):
            for pin in pins:
                if MACRO_OUTPUT.search(pin) and (prefix + "." + pin) in vcd_vectors:
                    for bit in vcd_vectors[prefix + "." + pin]:
                        index = bit[len(prefix) + 1:]
                        wanted.append((path, name, index, bit, False))
    return wanted


def read_vcd_header(handle):
    """Time scale, variables (id -> list of (bit name, position)) and vectors (name -> bit names)."""
    scope = []
    timescale = "1 ps"
    variables = {}
    vectors = {}
    words = []
    for line in handle:
        words.extend(line.split())
        if not words or words[-1] != "$end":
            if words and words[0] == "$enddefinitions":
                break
            continue
        keyword = words[0]
        if keyword == "$scope":
            scope.append(words[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$timescale":
            timescale = " ".join(words[1:-1])
        elif keyword == "$var":
            width = int(words[2])
            identifier = words[3]
            name = ".".join(scope + [words[4]])
            bits = []
            if len(words) > 6 and words[5].startswith("["):
                bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                step = -1 if msb >= lsb else 1
                for position, bit in enumerate(range(msb, lsb + step, step)):
                    bits.append(("%s[%d]" % (name, bit), position))
            else:
                for position in range(width):
                    bits.append((name if width == 1 else "%s[%d]" % (name, width - 1 - position), position))
            variables.setdefault(identifier, []).append((width, bits))
            vectors[name] = [bit for bit, position in bits]
        elif keyword == "$enddefinitions":
            break
        words = []
    prefix = SCOPE + "."
    local = {}
    for identifier, entries in variables.items():
        for width, bits in entries:
            local_bits = [(bit[len(prefix):], position) for bit, position in bits if bit.startswith(prefix)]
            if local_bits:
                local.setdefault(identifier, []).append((width, local_bits))
    local_vectors = {name[len(prefix):]: [bit[len(prefix):] for bit in bits] for name, bits in vectors.items() if name.startswith(prefix)}
    return timescale, local, local_vectors


class Counter:
    """High time and transitions of the tracked bits from the first time stamp on."""

    def __init__(self, count):
        self.value = [0] * count
        self.high_since = [0] * count
        self.high_time = [0] * count
        self.toggles = [0] * count
        self.start = None

    def open_window(self, time):
        self.start = time
        for slot, value in enumerate(self.value):
            if value:
                self.high_since[slot] = time

    def change(self, slot, value, time):
        if value == self.value[slot]:
            return
        self.value[slot] = value
        if self.start is None:
            return
        self.toggles[slot] += 1
        if value:
            self.high_since[slot] = time
        else:
            self.high_time[slot] += time - self.high_since[slot]

    def close(self, time):
        for slot, value in enumerate(self.value):
            if value:
                self.high_time[slot] += time - self.high_since[slot]


def measure(handle, tracked, count):
    """Runs through the value changes; the initial values at the first time stamp start the window."""
    counter = Counter(count)
    time = None
    for line in handle:
        head = line[0]
        if head == "#":
            if time is not None and counter.start is None:
                counter.open_window(time)
            time = int(line[1:])
            continue
        if head == "b" or head == "B":
            value, identifier = line[1:].split()
            slots = tracked.get(identifier)
            if slots is None:
                continue
            for width, positions in slots:
                text = value.lower().replace("x", "0").replace("z", "0")
                if len(text) < width:
                    text = text.rjust(width, "0")
                for position, slot in positions:
                    counter.change(slot, 1 if text[position] == "1" else 0, time)
            continue
        if head in "01xzXZ":
            slots = tracked.get(line[1:].strip())
            if slots is None:
                continue
            for width, positions in slots:
                for position, slot in positions:
                    counter.change(slot, 1 if head == "1" else 0, time)
    if time is None or counter.start is None:
        sys.exit("activity.py: FAIL the dump holds fewer than two time stamps")
    counter.close(time)
    return counter, counter.start, time


def write_saif(path, timescale, duration, wanted, slots, counter):
    """SAIF with one entry a pin, nested by the netlist's hierarchy."""
    tree = {}
    for entry_path, leaf, pin, source, inverted in wanted:
        node = tree
        for name in entry_path:
            node = node.setdefault(("instance", name), {})
        if leaf is not None:
            node = node.setdefault(("instance", leaf), {})
        node.setdefault(("nets", None), []).append((pin, slots[source], inverted))
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        handle.write("(TIMESCALE %s)\n(DURATION %d)\n" % (timescale, duration))
        handle.write("(INSTANCE prach_tb\n(INSTANCE dut\n")
        write_node(handle, tree, duration, counter)
        handle.write(")\n)\n)\n")


def write_node(handle, node, duration, counter):
    nets = node.get(("nets", None), [])
    if nets:
        handle.write("(NET\n")
        for pin, slot, inverted in nets:
            high = counter.high_time[slot]
            if inverted:
                high = duration - high
            handle.write("(%s (T0 %d) (T1 %d) (TX 0) (TC %d) (IG 0))\n" % (pin, duration - high, high, counter.toggles[slot]))
        handle.write(")\n")
    for (kind, name), child in node.items():
        if kind == "instance":
            handle.write("(INSTANCE %s\n" % name)
            write_node(handle, child, duration, counter)
            handle.write(")\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--vcd", required=True, help="dump of the run, scope prach_tb.dut")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, one per level")
    parser.add_argument("--top", default="prach_top", help="top module of the netlists")
    parser.add_argument("--out", required=True, help="SAIF file to write")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit("activity.py: FAIL module %s is in none of the netlists" % arguments.top)

    with open(arguments.vcd) as handle:
        timescale, variables, vectors = read_vcd_header(handle)
        available = {bit for entries in variables.values() for width, bits in entries for bit, position in bits}
        wanted = wanted_signals(modules, arguments.top, vectors)
        found = [entry for entry in wanted if entry[3] in available]
        missing = sorted({entry[3] for entry in wanted if entry[3] not in available})

        # one counter slot a signal bit
        slots = {}
        for entry in found:
            slots.setdefault(entry[3], len(slots))
        tracked = {}
        for identifier, entries in variables.items():
            for width, bits in entries:
                positions = [(position, slots[bit]) for bit, position in bits if bit in slots]
                if positions:
                    tracked.setdefault(identifier, []).append((width, positions))
        counter, start, end = measure(handle, tracked, len(slots))

    write_saif(arguments.out, timescale, end - start, found, slots, counter)
    print("activity.py: window %d to %d (%s units), %d pins annotated of %d wanted, %d signals not in the dump"
          % (start, end, timescale, len(found), len(wanted), len(missing)))
    for name in missing[:20]:
        print("activity.py: not in the dump: %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
