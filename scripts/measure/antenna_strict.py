#!/usr/bin/env python3
"""Antenna check of a level's GDS with a stricter copy of the kit's antenna deck.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) counts a net as protected
when any diffusion of 0.16 um2 or more joins it, also where only a metal above the gate's
layer makes that join; a gate on a partition's input then passes while the wire that reaches
it first is still charged. The copy written here gives no net that protection in the
cumulative ratios, the same three substitutions that the sign-off's notes on this kit give.
The sign-off's own antenna check reads the layout database; this one reads the merged GDS,
where the partitions' wires meet the top's.

    antenna_strict.py --gds build/prach_top/final/final.gds --top prach_top --out build/measure/antenna_top

Writes OUT/strict.drc (generated, not kept), OUT/antenna.lyrdb and OUT/klayout.log, prints
the markers of each rule, and exits 1 on any marker, on a deck that the substitutions did not
change, or on a run that did not end with a complete report.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

SUBSTITUTIONS = [
    # A diode no longer zeroes the cumulative ratio ...
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # ... only a diode on the net itself, as the ratio's own input, does
    ("{ var =>", '{ "d" => diode, var =>'),
]
RATIO = re.compile(r"area\(#\{var\}\)")


def strict_deck(source, script_dir):
    text = source.read_text()
    for old, new in SUBSTITUTIONS:
        if old not in text:
            raise SystemExit(f"FAIL antenna_strict: the kit's deck has no '{old}'")
        text = text.replace(old, new)
    if not RATIO.search(text):
        raise SystemExit("FAIL antenna_strict: the kit's deck has no 'area(#{var})'")
    text = RATIO.sub("area(d) > 0.16 ? 0 : area(#{var})", text)
    script_line = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
    if not script_line.search(text):
        raise SystemExit("FAIL antenna_strict: the kit's deck sets no script_dir")
    return script_line.sub(f"script_dir = '{script_dir}'", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    gds = pathlib.Path(arguments.gds)
    if not gds.is_file():
        print(f"FAIL antenna_strict: missing file {gds}")
        return 1
    decks = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    deck.write_text(strict_deck(decks / "antenna.drc", decks))
    report = out / "antenna.lyrdb"
    if report.exists():
        report.unlink()

    command = [arguments.klayout, "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report.resolve()}"]
    with open(out / "klayout.log", "w") as log:
        finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if finished.returncode != 0:
        print(f"FAIL antenna_strict: klayout exited with {finished.returncode}, see {out / 'klayout.log'}")
        return 1
    if not report.exists():
        print(f"FAIL antenna_strict: klayout wrote no report {report}")
        return 1
    try:
        database = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL antenna_strict: the report does not parse: {error}")
        return 1

    rules = [category.findtext("name") for category in database.iter("category")]
    if not rules:
        print("FAIL antenna_strict: the report names no rule")
        return 1
    counts = {}
    for item in database.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    print(f"antenna check (strict) of {gds}, cell {arguments.top}: {len(rules)} rules")
    for rule in rules:
        if counts.get(rule):
            print(f"  {rule:20s} {counts[rule]} markers")
    total = sum(counts.values())
    if total:
        print(f"FAIL antenna_strict: {total} markers")
        return 1
    print("PASS antenna_strict: 0 markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
