"""Lists the 10 um windows that each sampled drc run of signoff checked, and their union."""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as kdb

# the first point of each marker in a KLayout report database
MARKER = re.compile(r"<value>[a-z-]*: \(([-\d.]+),([-\d.]+)")


def iou(a, b):
    """Intersection over union of two boxes (x0, y0, x1, y1)."""
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    if w <= 0 or h <= 0:
        return 0.0
    inter = w * h
    return inter / ((a[2] - a[0]) * (a[3] - a[1]) + (b[2] - b[0]) * (b[3] - b[1]) - inter)


def windows(folder):
    # The die is cut into a grid of windows of at most 10 um; each window's GDS keeps
    # the die's outline, and the cells and grid shapes that touch the window stand
    # whole in it, a little past its edges. The shapes of the layers that span about
    # one window give the window's content box, which is matched with the windows
    # around its centre. A window beside a macro holds only a strip, whose centre can
    # lie in the next window: the windows of one draw are distinct, so a window
    # taken by a better match passes such a file to its next best one.
    files = sorted((folder / "drc").glob("window*.gds"))
    if not files:
        raise SystemExit("drc_windows: no window GDS in %s" % folder)
    choices = []
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        die = top.dbbox()
        columns = math.ceil(die.width() / 10.0)
        rows = math.ceil(die.height() / 10.0)
        width, height = die.width() / columns, die.height() / rows
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        # layers whose shapes in the window span about one window (over a macro only a few do)
        boxes = [box for box in boxes if not box.empty() and 1.0 <= box.width() <= 15.0 and 1.0 <= box.height() <= 15.0]
        if not boxes:
            raise SystemExit("drc_windows: %s holds no window-sized shapes" % path)
        middle = len(boxes) // 2
        content = (sorted(box.left for box in boxes)[middle], sorted(box.bottom for box in boxes)[middle],
                   sorted(box.right for box in boxes)[middle], sorted(box.top for box in boxes)[middle])
        column = int((content[0] + content[2]) / 2 / width)
        row = int((content[1] + content[3]) / 2 / height)
        ranked = []
        for c in range(max(0, column - 1), min(columns, column + 2)):
            for r in range(max(0, row - 1), min(rows, row + 2)):
                score = iou(content, (c * width, r * height, (c + 1) * width, (r + 1) * height))
                if score > 0.0:
                    ranked.append((score, (c, r)))
        if not ranked:
            raise SystemExit("drc_windows: %s matches no window around (%d, %d)" % (path, column, row))
        choices.append((path, sorted(ranked, reverse=True)))
    found = {}
    moved = 0
    for path, ranked in sorted(choices, key=lambda choice: -choice[1][0][0]):
        free = [window for score, window in ranked if window not in found]
        if not free:
            raise SystemExit("drc_windows: %s finds every window around it taken" % path)
        moved += free[0] != ranked[0][1]
        found[free[0]] = path
    # The deck's markers in each window (those that stock cells give too) must lie
    # in the window chosen, within 1.5 um of its edges, where whole cells stand past it.
    for (c, r), path in found.items():
        report = path.with_suffix(".lyrdb")
        if not report.exists():
            raise SystemExit("drc_windows: %s has no marker database %s" % (path, report.name))
        points = [(float(x), float(y)) for x, y in MARKER.findall(report.read_text())]
        if not points:
            continue
        x = statistics.median(point[0] for point in points)
        y = statistics.median(point[1] for point in points)
        if not (c * width - 1.5 <= x <= (c + 1) * width + 1.5 and r * height - 1.5 <= y <= (r + 1) * height + 1.5):
            raise SystemExit("drc_windows: the markers of %s lie at (%.2f, %.2f), outside its window, column %d row %d"
                             % (report, x, y, c, r))
    return found, moved


def macro_boxes(def_path, lef_paths):
    """The die and the placed boxes of the macros that the LEF files define, from a DEF."""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise SystemExit("drc_windows: no macro size in %s" % " ".join(map(str, lef_paths)))
    text = Path(def_path).read_text()
    units = die = None
    boxes = []
    for line in text.splitlines():
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [float(word) / units for word in words[1:5]]
        elif len(words) >= 8 and words[0] == "-" and words[2] in sizes and words[4] in ("FIXED", "PLACED"):
            width, height = sizes[words[2]]
            if words[7] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = float(words[5]) / units, float(words[6]) / units
            boxes.append((x, y, x + width, y + height))
        elif words[:1] == ["NETS"]:
            break
    if units is None or die is None or not boxes:
        raise SystemExit("drc_windows: %s gives no units, die or macro" % def_path)
    return die, boxes


def covered(window, boxes):
    x0, y0, x1, y1 = window
    area = 0.0
    for bx0, by0, bx1, by1 in boxes:
        area += max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
    return area / ((x1 - x0) * (y1 - y0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="signoff output folders of drc runs")
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    parser.add_argument("--def", dest="def_path", type=Path, help="the database's DEF, to place the unchecked windows against its macros")
    parser.add_argument("--lef", nargs="*", default=[], type=Path, help="LEF files of the macros")
    parser.add_argument("--map", action="store_true", help="list the window of each window file")
    arguments = parser.parse_args()

    union = set()
    for folder in arguments.runs:
        taken, moved = windows(folder)
        drawn = set(taken)
        if arguments.map:
            for window, path in sorted(taken.items()):
                print("  %s column %d row %d" % (path.name, window[0], window[1]))
        new = len(drawn - union)
        union |= drawn
        print("%-40s %4d windows, %4d not in the runs above, union %4d of %d, %d by a next best match"
              % (folder.name, len(drawn), new, len(union), arguments.total, moved))
    print("unchecked windows: %d of %d" % (arguments.total - len(union), arguments.total))
    if arguments.def_path:
        (dx0, dy0, dx1, dy1), boxes = macro_boxes(arguments.def_path, arguments.lef)
        columns, rows = math.ceil((dx1 - dx0) / 10.0), math.ceil((dy1 - dy0) / 10.0)
        if columns * rows != arguments.total:
            raise SystemExit("drc_windows: the DEF's die gives %d windows, not %d" % (columns * rows, arguments.total))
        width, height = (dx1 - dx0) / columns, (dy1 - dy0) / rows
        kinds = {"checked": [0, 0, 0], "unchecked": [0, 0, 0]}
        for column in range(columns):
            for row in range(rows):
                share = covered((dx0 + column * width, dy0 + row * height, dx0 + (column + 1) * width, dy0 + (row + 1) * height), boxes)
                kind = 0 if share >= 0.999 else (1 if share > 0.0 else 2)
                kinds["checked" if (column, row) in union else "unchecked"][kind] += 1
        print("%d macros; windows wholly over a macro, partly, and without one:" % len(boxes))
        for name, (whole, part, free) in kinds.items():
            print("  %-9s %4d %4d %4d" % (name, whole, part, free))
    return 0


if __name__ == "__main__":
    sys.exit(main())
