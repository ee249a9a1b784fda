#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path, known):
    # instances of the flat netlist, as master -> list of instance names
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in known:
            instances.setdefault(match.group(1), []).append(match.group(2).strip().lstrip("\\"))
    return instances


def summary(instances, sizes):
    counts = Counter({master: len(names) for master, names in instances.items()})
    macros = {m: n for m, n in counts.items() if m.startswith("fakeram")}
    cells = {m: n for m, n in counts.items() if m not in macros}
    buffers = sum(n for m, n in cells.items() if BUFFER.match(m))
    flops = sum(n for m, n in cells.items() if re.match(r"^(DFF|SDF)", m))
    gates = sum(n for m, n in cells.items() if m.startswith("ICG"))
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in cells.items())
    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in macros.items())
    return {
        "all_cells": sum(cells.values()),
        "logic_cells": sum(cells.values()) - buffers,
        "buffers_and_ties": buffers,
        "flops": flops,
        "clock_gates": gates,
        "macros": sum(macros.values()),
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    lefs = list(args.lef)
    kit = Path(lefs[0]).parent
    lefs += [str(p) for p in sorted(kit.glob("asap7sc7p5t_28_*_1x_*.lef"))]
    lefs += [str(p) for p in sorted(kit.glob("fakeram7_*.lef"))]
    sizes = lef_sizes(lefs)
    figures = summary(netlist_masters(args.netlist, sizes), sizes)
    for key, value in figures.items():
        print(f"{key:18s} {value:.1f}" if isinstance(value, float) else f"{key:18s} {value}")


if __name__ == "__main__":
    main()
