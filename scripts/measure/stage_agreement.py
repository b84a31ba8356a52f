#!/usr/bin/env python3
"""Setup and hold of a stage's own timing sessions against the sign-off's, mode by mode and
corner by corner: fails where any figure differs by more than --within (ns), where a figure is
missing on either side, or where a file cannot be read."""
import argparse
import json
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def read_stage(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("setup_ns", "hold_ns"):
            figures[words[0]] = float(words[1])
        elif not line.startswith("level "):
            raise ValueError(f"{path}: unparsed line: {line!r}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="folder of the stage's MODE_CORNER.txt files")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--within", type=float, default=0.005)
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    faults = []
    lines = [f"stage {args.stage} against sign-off {args.signoff}; slack in ns, bound {args.within * 1000:.0f} ps",
             f"{'mode':6} {'corner':8} {'check':6} {'stage':>10} {'sign-off':>10} {'diff_ps':>8}"]
    try:
        figures = json.loads(pathlib.Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the sign-off's figures: {error}")
        return 2
    for mode in args.modes:
        for corner, signoff_corner in CORNERS.items():
            path = pathlib.Path(args.stage) / f"{mode}_{corner}.txt"
            try:
                stage = read_stage(path)
            except (OSError, ValueError) as error:
                faults.append(f"cannot read {path}: {error}")
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{signoff_corner}_ns"
                if key not in figures or f"{check}_ns" not in stage:
                    faults.append(f"{mode} {corner} {check}: figure missing")
                    continue
                ours = stage[f"{check}_ns"]
                theirs = figures[key]
                diff = (ours - theirs) * 1000
                lines.append(f"{mode:6} {corner:8} {check:6} {ours:10.4f} {theirs:10.4f} {diff:8.1f}")
                if abs(ours - theirs) > args.within:
                    faults.append(f"{mode} {corner} {check}: {diff:+.1f} ps off")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS every figure within the bound"]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
