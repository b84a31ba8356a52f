#!/usr/bin/env python3
"""Flat timing of the routed levels at every mode and corner, one timer session each.

Runs scripts/measure/flat_timing.tcl in the timer (OpenSTA; command in $FLAT_TIMER, set by the
Makefile) once for each mode and corner, at most four sessions at a time, and prints one table. Exits 1 when a session fails (negative
slack, a missing file, drivers without parasitics above the limit, any error) or when the
partition alone differs from the sign-off's slack by more than the tolerance.

Partition alone, against its sign-off:
    flat_timing.py --ant-netlist build/signoff/prach_ant.full/layout/final.v \\
        --ant-spef build/signoff/prach_ant.full/parasitics --signoff build/signoff/prach_ant.full/timing

Flat, with both levels:
    flat_timing.py --top-netlist build/signoff/prach_top.full/layout/final.v \\
        --top-spef build/signoff/prach_top.full/parasitics --ant-netlist ... --ant-spef ...

--top-spef and --ant-spef name either a folder of per-corner SPEF files, as the sign-off writes
them, or one nominal SPEF file, whose capacitance unit is then scaled for each corner as the
sign-off scales it (1.12 slow, 0.88 fast).
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")
CORNER_FILES = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CAPACITANCE_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}
FIGURES = ["setup", "hold", "into_setup", "into_hold", "from_setup", "from_hold", "unannotated_pct"]


def corner_spef(given, corner, out):
    """The SPEF of one corner: from a folder of corner files, or scaled from a nominal file."""
    path = pathlib.Path(given)
    if path.is_dir():
        return path / f"{CORNER_FILES[corner]}.spef"
    if not path.is_file():
        return path
    scaled = out / f"{path.stem}.{corner}.spef"
    if scaled.exists() and scaled.stat().st_mtime >= path.stat().st_mtime:
        return scaled
    scale = CAPACITANCE_SCALE[corner]
    with open(path) as source, open(scaled, "w") as target:
        for line in source:
            match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)", line)
            if match:
                line = f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n"
            target.write(line)
    return scaled


def run_session(arguments, mode, corner, out):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / "result.txt"
    if result.exists():
        result.unlink()
    environment = {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(folder),
        "FLAT_ANT_NETLIST": arguments.ant_netlist,
        "FLAT_ANT_SPEF": str(corner_spef(arguments.ant_spef, corner, out)),
        "FLAT_UNANNOTATED": str(arguments.unannotated),
    }
    if arguments.top_netlist:
        environment["FLAT_TOP_NETLIST"] = arguments.top_netlist
        environment["FLAT_TOP_SPEF"] = str(corner_spef(arguments.top_spef, corner, out))
    full_environment = dict(os.environ, **environment)
    command = os.environ["FLAT_TIMER"].split() + [str(SCRIPT)]
    with open(folder / "session.log", "w") as log:
        finished = subprocess.run(command, env=full_environment, stdout=log, stderr=subprocess.STDOUT)
    figures = {}
    if result.exists():
        for line in result.read_text().splitlines():
            key, _, value = line.partition(" ")
            if key == "clock":
                figures.setdefault("clock", []).append(value.split())
            else:
                figures[key] = value
    verdict = "FAIL"
    message = ""
    for line in (folder / "session.log").read_text().splitlines():
        if line.startswith("PASS flat_timing") or line.startswith("FAIL flat_timing"):
            verdict = line.split()[0]
            message = line.partition(": ")[2]
    if finished.returncode != 0:
        verdict = "FAIL"
        message = message or f"timer exited with {finished.returncode}"
    return mode, corner, verdict, message, figures


def signoff_worst(folder, mode, corner):
    """Worst setup and hold slack that the sign-off wrote for one mode and corner."""
    facts = pathlib.Path(folder) / mode / CORNER_FILES[corner] / "sta.tsv"
    if not facts.exists():
        return None
    worst = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ant-netlist", required=True)
    parser.add_argument("--ant-spef", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", default="build/measure/flat")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--unannotated", type=float, default=1.0, help="largest share of drivers without parasitics, in percent")
    parser.add_argument("--signoff", help="the sign-off's timing folder of the partition, to compare the partition alone with")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference from the sign-off's slack, in ns")
    arguments = parser.parse_args()
    if arguments.top_netlist and not arguments.top_spef:
        parser.error("--top-netlist needs --top-spef")
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    faults = []
    for name in [arguments.ant_netlist, arguments.ant_spef, arguments.top_netlist, arguments.top_spef]:
        if name and not pathlib.Path(name).exists():
            faults.append(f"missing file {name}")
    results = []
    if not faults:
        sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
        # Corner copies of a nominal SPEF are written before the sessions start.
        for corner in arguments.corners:
            for given in [arguments.ant_spef, arguments.top_spef]:
                if given:
                    corner_spef(given, corner, out)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
            futures = [pool.submit(run_session, arguments, mode, corner, out) for mode, corner in sessions]
            results = [future.result() for future in futures]

    design = "prach_top (flat)" if arguments.top_netlist else "prach_ant (alone)"
    lines = [f"flat timing of {design}; slack in ns, unannotated in percent of the loaded drivers"]
    lines.append(f"{'mode':6} {'corner':8} " + " ".join(f"{name:>15}" for name in FIGURES) + "  verdict")
    for mode, corner, verdict, message, figures in results:
        row = " ".join(f"{figures.get(name, '-'):>15}" for name in FIGURES)
        lines.append(f"{mode:6} {corner:8} {row}  {verdict}")
        if verdict != "PASS":
            faults.append(f"{mode} {corner}: {message}")
        if arguments.signoff and not arguments.top_netlist and "setup" in figures:
            worst = signoff_worst(arguments.signoff, mode, corner)
            if worst is None:
                faults.append(f"{mode} {corner}: no sign-off figures under {arguments.signoff}")
                continue
            for side, key in [("max", "setup"), ("min", "hold")]:
                difference = float(figures[key]) - worst[side]
                lines.append(f"    {key} against sign-off {worst[side]:.4f}: {difference * 1000:+.1f} ps")
                if abs(difference) > arguments.tolerance:
                    faults.append(f"{mode} {corner}: {key} differs from the sign-off's by {difference * 1000:+.1f} ps")
    lines.append("")
    lines.append("clock insertion delay in ns (func), from the earliest early to the latest late arrival of each group")
    lines.append(f"{'corner':8} {'group':34} {'pins':>6} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7}")
    for mode, corner, verdict, message, figures in results:
        if mode != "func":
            continue
        for level, kind, pins, least, most, mean, spread in figures.get("clock", []):
            lines.append(f"{corner:8} {level + ' ' + kind:34} {pins:>6} {least:>7} {most:>7} {mean:>7} {spread:>7}")
    text = "\n".join(lines)
    print(text)
    (out / "summary.txt").write_text(text + "\n" + "\n".join(f"FAIL {fault}" for fault in faults) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
