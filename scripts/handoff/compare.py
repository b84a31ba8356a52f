import sys
from pathlib import Path

# READ ONE SESSION'S PORT FILE
def arcs(path):
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 8 and words[1] in ("setup", "hold"):
            if words[4] == "untimed":
                raise SystemExit(f"compare: {path}: {words[0]} {words[1]} is untimed")
            found[(words[0], words[1])] = (float(words[4]), float(words[7]))
    if not found:
        raise SystemExit(f"compare: {path}: no port group read")
    return found


def main():
    folder = Path(sys.argv[1])
    for corner in ("slow", "fast"):
        view = arcs(folder / "view" / f"ports_{corner}.txt")
        routed = arcs(folder / "routed_port" / f"ports_{corner}.txt")
        mean = arcs(folder / "routed_mean" / f"ports_{corner}.txt")
        nominal = arcs(folder / "routed_views" / f"ports_{corner}.txt")
        if set(view) != set(routed):
            raise SystemExit(f"compare: the sessions at {corner} name different port groups")
        print(f"corner {corner}: arcs in ns; routed = sign-off SPEF; views = the wires that the views were written with;")
        print("slack = routed, budgets from the mean clock arrival as the SDC counts them")
        print(f"{'group':12} {'check':6} {'view':>8} {'routed':>8} {'diff':>8} {'views':>8} {'diff':>8} {'slack':>8}")
        for key in view:
            v = view[key][1]
            r = routed[key][1]
            n = nominal[key][1]
            if abs(mean[key][1] - r) > 0.0005:
                raise SystemExit(f"compare: {key} at {corner}: the arc depends on the budgets' reference")
            print(f"{key[0]:12} {key[1]:6} {v:8.3f} {r:8.3f} {r - v:+8.3f} {n:8.3f} {n - v:+8.3f} {mean[key][0]:8.3f}")
        print()


if __name__ == "__main__":
    main()
