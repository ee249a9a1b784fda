"""The patch's size by RTL unit: cells added and removed, against the start database's cells."""

import argparse
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare import Side, unit_of  # noqa: E402
from netlist import Netlist, read_liberty  # noqa: E402


def endpoint_units(side, name):
    """Units of the registers, gates, macros and ports that a cell's outputs reach first."""
    found = Counter()
    queue = deque([name])
    seen = {name}
    while queue:
        current = queue.popleft()
        master, pins = side.netlist.instances[current]
        for pin, net in pins.items():
            if net is None or side.direction(master, pin) != "output":
                continue
            if net in side.outputs:
                found["keyer"] += 1
            for load, load_pin in side.loads.get(net, []):
                if load == "alias":
                    continue
                if side.kind[load] == "logic":
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
                elif load_pin not in ("SI", "SE"):
                    found[unit_of(load)] += 1
        if found:
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path, help="netlist of the start database")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--added", type=Path, required=True)
    parser.add_argument("--removed", type=Path, required=True)
    parser.add_argument("--units", type=Path, required=True, help="the removed cells with their units")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the start cells")
    arguments = parser.parse_args()

    side = Side("old", Netlist(arguments.start), read_liberty(arguments.liberty))
    cells = sum(1 for kind in side.kind.values() if kind != "physical")

    added = Counter()
    for line in arguments.added.read_text().splitlines():
        fields = line.replace("{", "").replace("}", "").split()
        if len(fields) == 3:
            added[fields[2]] += 1
    removed = Counter()
    rows = []
    for line in arguments.removed.read_text().splitlines():
        fields = line.replace("{", "").replace("}", "").split()
        if len(fields) != 2:
            continue
        name = fields[0].replace("\\", "")
        if name not in side.netlist.instances:
            raise SystemExit("units: %s is not in the start netlist" % name)
        if side.kind[name].startswith("flop"):
            unit = unit_of(name)
        else:
            reached = endpoint_units(side, name)
            unit = reached.most_common(1)[0][0] if reached else "keyer"
        removed[unit] += 1
        rows.append("%s %s %s" % (fields[0], fields[1], unit))
    arguments.units.write_text("\n".join(rows) + ("\n" if rows else ""))

    lines = ["%-30s %8s %8s" % ("unit", "added", "removed")]
    for unit in sorted(set(added) | set(removed)):
        lines.append("%-30s %8d %8d" % (unit, added[unit], removed[unit]))
    total = sum(added.values()) + sum(removed.values())
    share = 100.0 * total / cells
    lines.append("%-30s %8d %8d" % ("total", sum(added.values()), sum(removed.values())))
    lines.append("patch: %d cells added or removed, %.2f%% of the start database's %d cells" % (total, share, cells))
    if share > arguments.limit:
        lines.append("patch: over %.1f%% of the cells" % arguments.limit)
    text = "\n".join(lines) + "\n"
    arguments.report.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
