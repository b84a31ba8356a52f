import argparse
import fnmatch
import re
import sys

# USAGE
DESCRIPTION = """\
Count the standard-cell instances that an ECO layout changes against the frozen layout.

Both files are DEF files of one level (the same DESIGN and distance units). An instance is
matched by its name:

  added    in the ECO layout only
  removed  in the frozen layout only
  moved    in both, with another location or orientation (or placed in one of them only)
  resized  in both, with another master

An instance that is moved and resized is listed under both and counted once in the total. The
total is a share of the frozen layout's standard-cell instances; a share above --max-share
fails the check.

What counts as a standard-cell instance: every component whose master is a cell of the kit's
library (name sg13g2_*), except the fillers (sg13g2_fill_*) and the decap cells
(sg13g2_decap_*), both of LEF class CORE SPACER. Those are physical-only: they connect to no
signal net, only to the supplies, and the final stage lays them down again in every gap after
any change, so their number says nothing about the size of a change. Tie cells, clock gates,
hold buffers, spare cells and antenna diodes (sg13g2_antennanp, class CORE ANTENNACELL, which
connects to a signal net) all count.
Macros (the SRAMs and, at the top, the hardened partitions) are not standard cells; a change
to one is listed apart and does not enter the share. The kit's library has no tap cell.
On the routed partition prach_ant this class gives the 14,403 standard cells of its
implementation record and of the final stage's summary: 24,610 components, of them 10,204
fillers, 3 SRAMs and 14,403 standard cells (one an antenna diode, 771 tie cells).

Exit status: 0 within the bound, 1 over it, 2 when an input cannot be read: a missing file,
a DEF without a COMPONENTS section, a component statement that does not parse, a component
count that differs from the count in the section's header, a name given twice, or two files
of different designs or units. A check that cannot run never passes.
"""

# CLASSES OF MASTERS
STANDARD_CELLS = "sg13g2_*"
REFILLED = ("sg13g2_fill_*", "sg13g2_decap_*")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class DefError(Exception):
    pass


def kind_of(master):
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in REFILLED):
        return "refilled"
    if fnmatch.fnmatchcase(master, STANDARD_CELLS):
        return "standard"
    return "macro"


# DEF READING
def statements(text, start, path, line_of):
    """Split the COMPONENTS section from offset start into statements ending with ';'."""
    end = re.compile(r"^\s*END\s+COMPONENTS\b", re.M).search(text, start)
    if end is None:
        raise DefError(f"{path}: COMPONENTS has no END COMPONENTS")
    body = text[start:end.start()]
    found = []
    offset = 0
    for piece in body.split(";"):
        words = piece.split()
        here = start + offset
        offset += len(piece) + 1
        if not words:
            continue
        found.append((line_of(here + len(piece) - len(piece.lstrip())), words))
    if body.strip() and not body.rstrip().endswith(";"):
        raise DefError(f"{path}: the last component statement has no ';'")
    return found


def parse_component(words, path, line):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{path}:{line}: not a component statement: {' '.join(words[:6])}")
    name, master = words[1], words[2]
    if master.startswith("+") or name.startswith("+"):
        raise DefError(f"{path}:{line}: component without a name or master")
    place = None
    index = 3
    while index < len(words):
        word = words[index]
        if word != "+":
            raise DefError(f"{path}:{line}: unexpected '{word}' in component {name}")
        if index + 1 >= len(words):
            raise DefError(f"{path}:{line}: '+' without a keyword in component {name}")
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            tail = words[index + 2:index + 7]
            if len(tail) < 5 or tail[0] != "(" or tail[3] != ")" or tail[4] not in ORIENTATIONS:
                raise DefError(f"{path}:{line}: bad {keyword} of component {name}")
            try:
                x, y = int(tail[1]), int(tail[2])
            except ValueError:
                raise DefError(f"{path}:{line}: bad location of component {name}")
            place = (x, y, tail[4])
            index += 7
        elif keyword == "UNPLACED":
            place = None
            index += 2
        else:
            # SOURCE, WEIGHT, REGION, EEQMASTER, HALO, ROUTEHALO, PROPERTY, MASKSHIFT: skipped
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    return name, master, place


def read_def(path):
    try:
        with open(path, encoding="ascii", errors="strict") as channel:
            text = channel.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: cannot read: {error}")
    starts = [0]
    for match in re.finditer("\n", text):
        starts.append(match.end())

    def line_of(offset):
        low, high = 0, len(starts) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if starts[middle] <= offset:
                low = middle
            else:
                high = middle - 1
        return low + 1

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    header = re.compile(r"^\s*COMPONENTS\s+(\S+)\s*;", re.M).findall(text)
    if design is None:
        raise DefError(f"{path}: no DESIGN statement")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if len(header) != 1:
        raise DefError(f"{path}: expected one COMPONENTS section, found {len(header)}")
    if not header[0].isdigit():
        raise DefError(f"{path}: COMPONENTS count '{header[0]}' is not a number")
    expected = int(header[0])
    start = re.compile(r"^\s*COMPONENTS\s+\d+\s*;", re.M).search(text).end()
    components = {}
    for line, words in statements(text, start, path, line_of):
        name, master, place = parse_component(words, path, line)
        if name in components:
            raise DefError(f"{path}:{line}: component {name} given twice")
        components[name] = (master, place)
    if len(components) != expected:
        raise DefError(f"{path}: COMPONENTS says {expected}, the section holds {len(components)}")
    return design.group(1), int(units.group(1)), components


# COMPARISON
def compare(frozen, eco):
    changes = {"added": [], "removed": [], "moved": [], "resized": []}
    macros = []
    for name, (master, place) in sorted(eco.items()):
        if name not in frozen:
            if kind_of(master) == "standard":
                changes["added"].append((name, None, master, None, place))
            elif kind_of(master) == "macro":
                macros.append(("added", name, master))
    for name, (master, place) in sorted(frozen.items()):
        if name not in eco:
            if kind_of(master) == "standard":
                changes["removed"].append((name, master, None, place, None))
            elif kind_of(master) == "macro":
                macros.append(("removed", name, master))
            continue
        new_master, new_place = eco[name]
        kinds = {kind_of(master), kind_of(new_master)}
        if kinds == {"refilled"}:
            continue
        if "macro" in kinds:
            if master != new_master or place != new_place:
                macros.append(("changed", name, f"{master} -> {new_master}"))
            continue
        if "refilled" in kinds:
            # A filler turned cell or the other way round: removed and added
            if kind_of(master) == "standard":
                changes["removed"].append((name, master, None, place, None))
            else:
                changes["added"].append((name, None, new_master, None, new_place))
            continue
        if place != new_place:
            changes["moved"].append((name, master, new_master, place, new_place))
        if master != new_master:
            changes["resized"].append((name, master, new_master, place, new_place))
    return changes, macros


def place_text(place, units):
    if place is None:
        return "unplaced"
    x, y, orient = place
    return f"({x / units:.3f} {y / units:.3f}) {orient}"


def count_kinds(components):
    counts = {"standard": 0, "refilled": 0, "macro": 0}
    for master, _ in components.values():
        counts[kind_of(master)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(
        description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout, same level")
    parser.add_argument("--max-share", type=float, default=0.02,
                        help="largest share of the frozen standard cells that may change (0.02)")
    parser.add_argument("--out", help="report file (the report goes to the output as well)")
    options = parser.parse_args()

    # READ
    try:
        frozen_design, frozen_units, frozen = read_def(options.frozen)
        eco_design, eco_units, eco = read_def(options.eco)
        if frozen_design != eco_design:
            raise DefError(f"the frozen layout is of {frozen_design}, the ECO layout of {eco_design}")
        if frozen_units != eco_units:
            raise DefError(f"distance units differ: {frozen_units} and {eco_units} per micron")
        if not 0.0 <= options.max_share <= 1.0:
            raise DefError(f"--max-share {options.max_share} is not a share between 0 and 1")
    except DefError as error:
        print(f"count_changes: ERROR: {error}", file=sys.stderr)
        return 2
    frozen_counts = count_kinds(frozen)
    eco_counts = count_kinds(eco)
    base = frozen_counts["standard"]
    if base == 0:
        print(f"count_changes: ERROR: {options.frozen} holds no standard cells", file=sys.stderr)
        return 2

    # COMPARE
    changes, macros = compare(frozen, eco)
    changed = set()
    for kind in changes:
        changed.update(entry[0] for entry in changes[kind])
    total = len(changed)
    share = total / base
    limit = int(options.max_share * base)
    passed = share <= options.max_share

    # REPORT
    lines = [
        f"ECO change count of {frozen_design}",
        f"frozen  {options.frozen}: {len(frozen)} components, {base} standard cells, "
        f"{frozen_counts['refilled']} fillers and decaps, {frozen_counts['macro']} macros",
        f"eco     {options.eco}: {len(eco)} components, {eco_counts['standard']} standard cells, "
        f"{eco_counts['refilled']} fillers and decaps, {eco_counts['macro']} macros",
        "standard cells: masters sg13g2_* without sg13g2_fill_* and sg13g2_decap_*",
        "",
        f"added    {len(changes['added']):6d}",
        f"removed  {len(changes['removed']):6d}",
        f"moved    {len(changes['moved']):6d}",
        f"resized  {len(changes['resized']):6d}",
        f"changed  {total:6d} instances, {100 * share:.3f}% of {base} "
        f"(bound {100 * options.max_share:.3f}%, at most {limit})",
        f"macros changed {len(macros)} (not in the share)",
        f"verdict  {'PASS' if passed else 'FAIL'}",
    ]
    for kind in ("added", "removed", "moved", "resized"):
        lines.append("")
        lines.append(f"{kind.upper()} {len(changes[kind])}")
        for name, master, new_master, place, new_place in changes[kind]:
            if kind == "added":
                lines.append(f"  {name} {new_master} {place_text(new_place, eco_units)}")
            elif kind == "removed":
                lines.append(f"  {name} {master} {place_text(place, frozen_units)}")
            elif kind == "moved":
                lines.append(f"  {name} {new_master} {place_text(place, frozen_units)} -> "
                             f"{place_text(new_place, eco_units)}")
            else:
                lines.append(f"  {name} {master} -> {new_master}")
    lines.append("")
    lines.append(f"MACROS {len(macros)}")
    for what, name, master in macros:
        lines.append(f"  {what} {name} {master}")
    report = "\n".join(lines) + "\n"
    if options.out:
        try:
            with open(options.out, "w") as channel:
                channel.write(report)
        except OSError as error:
            print(f"count_changes: ERROR: cannot write {options.out}: {error}", file=sys.stderr)
            return 2
    summary = report.split("\n\nADDED")[0]
    print(summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
