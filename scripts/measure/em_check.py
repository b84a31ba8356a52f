#!/usr/bin/env python3
"""Current density of a routed level against the technology LEF's DCCURRENTDENSITY limits.

Supply grid: each segment of the static drop analysis's current files (ir/NET.current.csv, in
amperes, as the sign-off writes them) is matched to the shapes of its own net that carry it: the
net's special wires and vias in the DEF, and the supply pins of the placed macros and standard
cells that the DEF's special net joins. The solver lays segments along a cell's pin fingers as
well as along rails and straps, and one segment can run from one cell's finger across the rail
into the finger of the cell in the next row: a segment is matched when its shapes together cover
it end to end, and its width is that of the narrowest of them. A standard cell's stretch of the
row's rail is not one of its shapes, so that current on a rail that the DEF does not hold stays
unmatched. A via segment is matched to the nearest via of the net whose cut layer lies between
the segment's two layers; a via of other layers can stand nearer, where a strap's via and a
macro pin's via stack at one crossing. A wire's density is its current over its width (mA/um);
a via's is its current over its number of cuts (mA per cut), each against the limit of its
layer. Shapes of the DEF and macro pins are reported as grid, the standard cells' pin shapes as
pin; both are judged.

Signal wires: a bound, not an analysis. Each net's charge C x V moves through its driver's end
at every transition; with two transitions per clock cycle (as a clock net switches), the average
current magnitude is 2 x C x V x f. C is the net's wire capacitance from the SPEF plus its pins'
capacitance from Liberty; the whole current is held against the narrowest wire and the via with
the fewest cuts that the net uses on each layer. Data nets switch far less often than this. The
bound is judged; beside it the report gives, without judging it, each layer's worst with the nets
outside the clock tree (DEF USE CLOCK) at one transition a cycle, which a net behind a register
and buffers only cannot exceed, but a net behind logic that glitches can.

Prints the worst ratio per layer, and exits 1 when any ratio exceeds 1, when a file is missing,
or when more than a small share of the supply current cannot be matched to a shape.

    em_check.py --def build/prach_ant/final/final.def --ir build/signoff/prach_ant.full/ir \\
        --spef build/signoff/prach_ant.full/parasitics/slow_1p08V_125C.spef
"""

import argparse
import csv
import math
import os
import pathlib
import re
import sys

BUCKET = 20000  # grid of the shape index, in database units


def read_lef_limits(path):
    """Per layer: type, default width in um and DCCURRENTDENSITY AVERAGE (mA/um or mA per cut),
    and the number of cuts of each via that the LEF defines."""
    layers = {}
    vias = {}
    layer = None
    via = None
    cut_layer_of_via = {}
    for raw in pathlib.Path(path).read_text().splitlines():
        line = raw.split("#")[0].strip()
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        # Sections begin and end at the line's start; LAYER inside a VIA or VIARULE is indented.
        top = not raw[:1].isspace()
        if top:
            layer = words[1] if words[0] == "LAYER" and len(words) >= 2 else None
            via = words[1] if words[0].upper() == "VIA" and len(words) >= 2 else None
            if layer is not None:
                layers[layer] = {"type": None, "width": None, "limit": None}
            if via is not None:
                vias[via] = 0
            continue
        if layer is not None:
            if words[0] == "TYPE":
                layers[layer]["type"] = words[1]
            elif words[0] == "WIDTH" and layers[layer]["width"] is None:
                layers[layer]["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and re.match(r"[\d.]", words[2]):
                layers[layer]["limit"] = float(words[2])
        elif via is not None and words[0] == "LAYER":
            cut_layer_of_via[via] = words[1]
        elif via is not None and words[0] == "RECT":
            if layers.get(cut_layer_of_via.get(via), {}).get("type") == "CUT":
                vias[via] += 1
    return layers, vias


def read_def(path, supply_nets):
    """Supply shapes per net, the pins that each supply net joins, via cut counts, and each signal
    net's pins, layers and vias, from a DEF."""
    units = 1000
    via_cuts = {}
    via_cut_layer = {}
    rules = {}
    components = {}
    placements = {}
    wires = {net: {} for net in supply_nets}  # net -> layer -> list of (x0, y0, x1, y1, kind)
    vias = {net: {} for net in supply_nets}  # net -> (x, y) -> list of (via name)
    joined = {net: {} for net in supply_nets}  # net -> instance or "*" -> set of pin names
    nets = {}  # name -> {"pins": [(inst, pin)], "wires": {layer: width}, "vias": [via names], "rule": name}
    section = None
    statement = []
    with open(path) as channel:
        for raw in channel:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            head = line.split(" ", 1)[0]
            if head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = head
                continue
            if head == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "VIAS":
                name = words[1]
                rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                via_cuts[name] = int(rows.group(1)) * int(rows.group(2)) if rows else text.count(" RECT ") or 1
                if layers:
                    via_cut_layer[name] = layers.group(2)
            elif section == "NONDEFAULTRULES":
                name = words[1]
                rules[name] = {match.group(1): int(match.group(2)) / units
                               for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
            elif section == "COMPONENTS":
                components[words[1]] = words[2]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if placed:
                    placements[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "SPECIALNETS":
                net_name = words[1]
                if net_name not in supply_nets:
                    continue
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                    if inst != "PIN":
                        joined[net_name].setdefault(inst, set()).add(pin)
                for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                    tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                    layer = tokens[0]
                    width = int(tokens[1])
                    points = []
                    via = None
                    position = 2
                    while position < len(tokens):
                        if tokens[position] == "(":
                            x, y = tokens[position + 1], tokens[position + 2]
                            last = points[-1] if points else (0, 0)
                            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                            position += 4
                        elif tokens[position] in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE",
                                                  "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE",
                                                  "DRCFILL", "FIXED", "ROUTED", "COVER", "STYLE", "MASK", ";"):
                            position += 1
                        else:
                            via = tokens[position]
                            position += 1
                    if via is not None and points:
                        vias[net_name].setdefault(points[-1], []).append(via)
                    for start, end in zip(points, points[1:]):
                        half = width // 2
                        wires[net_name].setdefault(layer, []).append((min(start[0], end[0]) - half,
                                                                      min(start[1], end[1]) - half,
                                                                      max(start[0], end[0]) + half,
                                                                      max(start[1], end[1]) + half, "grid"))
            elif section == "NETS":
                name = words[1]
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                net = {"pins": [(inst, pin) for inst, pin in pins if inst != "PIN"], "layers": set(), "vias": [],
                       "rule": rule.group(1) if rule else None, "clock": bool(re.search(r"\+ USE CLOCK\b", text))}
                for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                    tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                    net["layers"].add(tokens[0])
                    for token in tokens[1:]:
                        if re.match(r"[A-Za-z]", token) and token not in ("RECT", "VIRTUAL", "MASK", "TAPER",
                                                                             "TAPERRULE", "STYLE", "SHIELD"):
                            net["vias"].append(token)
                nets[name] = net
    return units, via_cuts, via_cut_layer, rules, components, placements, wires, vias, joined, nets


def read_supply_pins(files, kind):
    """Supply pin rectangles of each cell of LEF files (macros, kind grid, or standard cells, kind
    pin), in um relative to the cell's origin, by pin name, and each cell's size."""
    found = {}
    for file in files:
        macro = None
        pin = None
        supply = False
        layer = None
        for raw in pathlib.Path(file).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                found[macro] = {"size": None, "pins": {}, "kind": kind}
            elif macro and words[0] == "SIZE":
                found[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                supply = False
            elif macro and pin and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif macro and pin and supply and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and supply and words[0] == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                # A standard cell's stretch of the row's rail, the full width of the cell, is left
                # out: the DEF's rail must carry the rail's current, and a cell whose rail is not
                # joined to the grid then shows as current on no shape.
                size = found[macro]["size"]
                if kind == "pin" and size and x0 <= 0 and x1 >= size[0]:
                    continue
                found[macro]["pins"].setdefault(pin, []).append((layer, x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return found


# Where a point (px, py) of a macro of size (w, h) lands for each DEF orientation, relative to the
# placed origin, which is the lower-left corner of the turned macro.
ORIENTATIONS = {
    "N": lambda px, py, w, h: (px, py),
    "S": lambda px, py, w, h: (w - px, h - py),
    "W": lambda px, py, w, h: (h - py, px),
    "E": lambda px, py, w, h: (py, w - px),
    "FN": lambda px, py, w, h: (w - px, py),
    "FS": lambda px, py, w, h: (px, h - py),
    "FW": lambda px, py, w, h: (py, px),
    "FE": lambda px, py, w, h: (h - py, w - px),
}


def place_supply_pins(cells, placements, units, wires, joined):
    """Adds the placed cells' supply pins to the shapes of the supply net that the DEF joins each
    pin to, in any of the eight orientations; a macro's pins are grid shapes, a standard cell's
    are pin shapes."""
    for name, (cell, x, y, orientation) in placements.items():
        if cell not in cells:
            continue
        if orientation not in ORIENTATIONS:
            raise SystemExit(f"FAIL em_check: {name} has orientation {orientation}, which DEF does not define")
        turn = ORIENTATIONS[orientation]
        width, height = cells[cell]["size"]
        kind = cells[cell]["kind"]
        for pin, rects in cells[cell]["pins"].items():
            nets = [net for net, pins in joined.items() if pin in pins.get("*", ()) or pin in pins.get(name, ())]
            for net in nets:
                for layer, x0, y0, x1, y1 in rects:
                    ax, ay = turn(x0, y0, width, height)
                    bx, by = turn(x1, y1, width, height)
                    wires[net].setdefault(layer, []).append((x + round(min(ax, bx) * units), y + round(min(ay, by) * units),
                                                             x + round(max(ax, bx) * units), y + round(max(ay, by) * units),
                                                             kind))


def nearest_vias(vias, point, reach):
    """Vias within reach of a point, nearest first: the solver's nodes sit on a via's cuts, not its origin."""
    found = []
    for (x, y), names in vias.items():
        distance = abs(x - point[0]) + abs(y - point[1])
        if distance <= reach:
            found.append((distance, (x, y), names))
    return sorted(found)


def via_cuts_between(near, lower, upper, order, via_cut_layer, via_cuts):
    """Cuts and cut layer of the nearest via position that holds a via between the two layers."""
    for _, _, names in near:
        cuts = 0
        cut_layer = None
        for via in names:
            layer_pair = via_cut_layer.get(via)
            if layer_pair is None or layer_pair not in order:
                continue
            if order.index(lower) < order.index(layer_pair) < order.index(upper) or \
               order.index(upper) < order.index(layer_pair) < order.index(lower):
                cuts += via_cuts[via]
                cut_layer = layer_pair
        if cuts:
            return cuts, cut_layer
    return 0, None


def index_shapes(wires):
    index = {}
    for layer, boxes in wires.items():
        grid = index.setdefault(layer, {})
        for box in boxes:
            for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    grid.setdefault((column, row), []).append(box)
    return index


def wire_width(index, layer, start, end):
    """Width, in database units, and kind of the narrowest shape on a straight segment, where its
    shapes together cover it end to end; None where a part of it lies on no shape. Of shapes of
    equal width a grid shape is named, since a cell's rail is the width of the DEF's rail over it.
    A segment of no length takes the narrowest shape that holds its point, by its smaller side."""
    grid = index.get(layer, {})
    low = (min(start[0], end[0]), min(start[1], end[1]))
    high = (max(start[0], end[0]), max(start[1], end[1]))
    boxes = set()
    for column in range(low[0] // BUCKET, high[0] // BUCKET + 1):
        for row in range(low[1] // BUCKET, high[1] // BUCKET + 1):
            boxes.update(grid.get((column, row), ()))

    def rank(shape):
        return shape[0], shape[1] != "grid"
    if start == end:
        held = [(min(box[2] - box[0], box[3] - box[1]), box[4]) for box in boxes
                if box[0] - 1 <= start[0] <= box[2] + 1 and box[1] - 1 <= start[1] <= box[3] + 1]
        return min(held, key=rank) if held else None
    along = 0 if start[1] == end[1] else 1  # the axis that the segment runs along
    across = 1 - along
    line = start[across]
    first, last = low[along], high[along]
    # Each shape on the segment's line holds a stretch of it and has a width across it
    spans = []
    for box in boxes:
        if not box[across] - 1 <= line <= box[across + 2] + 1:
            continue
        begin, finish = max(box[along] - 1, first), min(box[along + 2] + 1, last)
        if begin <= finish:
            spans.append((begin, finish, box[across + 2] - box[across], box[4]))
    reached = first
    for begin, finish, _, _ in sorted(spans):
        if begin > reached:
            return None
        reached = max(reached, finish)
    if reached < last:
        return None
    return min(((width, kind) for _, _, width, kind in spans), key=rank)


def liberty_pin_capacitance(files):
    """Each cell pin's capacitance in pF, from Liberty; bus pins by their bus name."""
    found = {}
    for file in files:
        cell = None
        pin = None
        for line in pathlib.Path(file).read_text(errors="replace").splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin:
                found.setdefault((cell, pin), float(match.group(1)))
    return found


def spef_capacitance(path):
    """Each net's total capacitance in pF, from a SPEF's *D_NET lines."""
    scale = 1.0
    names = {}
    found = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit() and " " in line and not found:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                found[names.get(key, key).replace("\\", "")] = float(total) * scale
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed level's DEF")
    parser.add_argument("--ir", required=True, help="folder with the drop analysis's NET.current.csv files")
    parser.add_argument("--spef", required=True, help="the level's SPEF, for the signal bound")
    parser.add_argument("--lib", nargs="*", default=[], help="further Liberty files, such as a partition's view")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="further macro LEF files, such as a partition's abstract")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--frequency", type=float, default=120e6, help="clock frequency in Hz")
    parser.add_argument("--volts", type=float, default=1.32, help="highest supply, of the fast corner")
    parser.add_argument("--unmatched", type=float, default=1.0, help="largest share of supply current not matched to a shape, in percent")
    parser.add_argument("--out", default="build/measure/em")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    lef = platform / "lef/sg13g2_tech.lef"
    libraries = [platform / "lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
    sram_folder = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries += sorted(sram_folder.glob("RM_IHPSG13_*P_512x*_c2_bm_bist_fast_1p32V_m55C.lib"))
    libraries += [pathlib.Path(file) for file in arguments.lib]
    macro_lefs = []
    for name in ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]:
        file = platform / f"lef/{name}.lef"
        macro_lefs.append(file if file.exists() else sram_folder.parent / f"lef/{name}.lef")
    macro_lefs += [pathlib.Path(file) for file in arguments.macro_lef]
    cell_lef = platform / "lef/sg13g2_stdcell.lef"
    currents = {net: pathlib.Path(arguments.ir) / f"{net}.current.csv" for net in arguments.nets}
    faults = []
    for file in [lef, cell_lef, pathlib.Path(arguments.def_file), pathlib.Path(arguments.spef)] + \
            list(currents.values()) + libraries + macro_lefs:
        if not file.exists():
            faults.append(f"missing file {file}")
    if faults:
        for fault in faults:
            print(f"FAIL em_check: {fault}")
        return 1

    layers, lef_vias = read_lef_limits(lef)
    order = list(layers)
    units, via_cuts, via_cut_layer, rules, components, placements, wires, supply_vias, joined, nets = \
        read_def(arguments.def_file, set(arguments.nets))
    cells = read_supply_pins([cell_lef], "pin")
    cells.update(read_supply_pins(macro_lefs, "grid"))
    place_supply_pins(cells, placements, units, wires, joined)
    index = {net: index_shapes(wires[net]) for net in arguments.nets}
    via_grid = {net: {} for net in arguments.nets}
    for net in arguments.nets:
        for point, names in supply_vias[net].items():
            via_grid[net].setdefault((point[0] // BUCKET, point[1] // BUCKET), {})[point] = names
    worst = {}  # (part, layer) -> (ratio, current mA, size, where)

    def note(part, layer, ratio, current, size, where):
        if (part, layer) not in worst or ratio > worst[(part, layer)][0]:
            worst[(part, layer)] = (ratio, current, size, where)

    # SUPPLY GRID
    for net, file in currents.items():
        total = 0.0
        links = 0.0
        on_pins = 0.0
        unmatched = 0.0
        largest_unmatched = (0.0, "")
        with open(file) as channel:
            for row in csv.DictReader(channel):
                amperes = abs(float(row["Current"]))
                milliamperes = amperes * 1e3
                total += amperes
                lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                start = (round(float(row["Node0 X location"]) * units), round(float(row["Node0 Y location"]) * units))
                end = (round(float(row["Node1 X location"]) * units), round(float(row["Node1 Y location"]) * units))
                where = f"{net} ({start[0] / units:.2f}, {start[1] / units:.2f})"
                if lower == upper and start[0] != end[0] and start[1] != end[1]:
                    # A slanted segment is the solver's link from a cell's supply pin to its rail, not metal.
                    links += amperes
                    continue
                if lower == upper:
                    matched = wire_width(index[net], lower, start, end)
                    if matched is None:
                        unmatched += amperes
                        largest_unmatched = max(largest_unmatched, (amperes, f"{lower} {where}"))
                        continue
                    width, part = matched
                    if part == "pin":
                        on_pins += amperes
                    limit = layers[lower]["limit"]
                    note(part, lower, milliamperes / (width / units * limit), milliamperes, f"{width / units:.2f} um", where)
                else:
                    # The solver puts a via's two nodes on the centres of the wires that it joins,
                    # which can lie a few um apart: the via is looked for round the middle.
                    middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
                    reach = units * 3 + math.dist(start, end) / 2
                    candidates = []
                    for column in range(middle[0] // BUCKET - 1, middle[0] // BUCKET + 2):
                        for row_index in range(middle[1] // BUCKET - 1, middle[1] // BUCKET + 2):
                            candidates.append(via_grid[net].get((column, row_index), {}))
                    nearby = {point: names for part in candidates for point, names in part.items()}
                    near = nearest_vias(nearby, middle, reach)
                    cuts, cut_layer = via_cuts_between(near, lower, upper, order, via_cut_layer, via_cuts)
                    if not cuts:
                        unmatched += amperes
                        largest_unmatched = max(largest_unmatched, (amperes, f"{lower}-{upper} {where}"))
                        continue
                    limit = layers[cut_layer]["limit"]
                    note("grid", cut_layer, milliamperes / (cuts * limit), milliamperes, f"{cuts} cuts", where)
        total -= links
        share = 100.0 * unmatched / total if total else 0.0
        print(f"{file.name}: {total * 1e3:.3f} mA summed over the metal segments ({links * 1e3:.3f} mA more on pin links),"
              f" {on_pins * 1e3:.3f} mA of them on the standard cells' pin shapes, {share:.2f}% not matched to a shape"
              f" (largest {largest_unmatched[0] * 1e3:.4f} mA at {largest_unmatched[1] or 'none'})")
        if share > arguments.unmatched:
            faults.append(f"{share:.2f}% of the current in {file.name} is on no shape of the DEF")

    # SIGNAL WIRES
    capacitance = spef_capacitance(arguments.spef)
    pins = liberty_pin_capacitance(libraries)
    missing = 0
    for name, net in nets.items():
        plain = name.replace("\\", "")
        if plain not in capacitance:
            missing += 1
            continue
        load = capacitance[plain]
        for inst, pin in net["pins"]:
            cell = components.get(inst)
            bus = re.sub(r"\[\d+\]$", "", pin)
            load += pins.get((cell, pin), pins.get((cell, bus), 0.01))
        milliamperes = 2.0 * load * 1e-12 * arguments.volts * arguments.frequency * 1e3
        # Reported, not judged: a net outside the clock tree, at one transition a cycle
        once = milliamperes if net["clock"] else milliamperes / 2.0
        widths = rules.get(net["rule"], {}) if net["rule"] else {}
        for layer in net["layers"]:
            if layers.get(layer, {}).get("limit") is None:
                continue
            width = widths.get(layer, layers[layer]["width"])
            note("signal", layer, milliamperes / (width * layers[layer]["limit"]), milliamperes, f"{width:.2f} um", plain)
            note("once", layer, once / (width * layers[layer]["limit"]), once, f"{width:.2f} um", plain)
        for via in net["vias"]:
            cuts = lef_vias.get(via) or via_cuts.get(via)
            cut_layer = via_cut_layer.get(via)
            if cut_layer is None:
                match = re.match(r"(Via\d|TopVia\d)", via, re.I)
                cut_layer = next((layer for layer in layers if match and layer.lower() == match.group(1).lower()), None)
            if not cuts or cut_layer is None or layers[cut_layer]["limit"] is None:
                continue
            note("signal", cut_layer, milliamperes / (cuts * layers[cut_layer]["limit"]), milliamperes, f"{cuts} cuts", plain)
            note("once", cut_layer, once / (cuts * layers[cut_layer]["limit"]), once, f"{cuts} cuts", plain)
    if missing > 0.01 * len(nets):
        faults.append(f"{missing} of {len(nets)} signal nets have no capacitance in the SPEF")

    # REPORT
    lines = [f"current density against DCCURRENTDENSITY of {lef.name}; ratio 1 is the limit",
             "grid: the drop analysis's currents on the DEF's supply shapes and the macros' supply pins;",
             "pin: the same on the standard cells' own supply pin shapes (both judged);",
             "signal: every net at two transitions a cycle (judged);",
             "once: nets outside the clock tree at one transition a cycle, clock nets at two (reported, not judged)",
             f"{'part':7} {'layer':10} {'ratio':>8} {'current mA':>11} {'size':>10}  where"]
    for part, layer in sorted(worst, key=lambda key: (key[0], order.index(key[1]))):
        ratio, current, size, where = worst[(part, layer)]
        lines.append(f"{part:7} {layer:10} {ratio:8.4f} {current:11.5f} {size:>10}  {where}")
        if ratio > 1.0 and part != "once":
            faults.append(f"{part} {layer}: {ratio:.3f} of the limit at {where}")
    text = "\n".join(lines)
    print(text)
    (out / "em.txt").write_text(text + "\n" + "".join(f"FAIL {fault}\n" for fault in faults))
    for fault in faults:
        print(f"FAIL em_check: {fault}")
    if faults:
        return 1
    print("PASS em_check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
