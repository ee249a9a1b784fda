import argparse
import sys
from pathlib import Path

import odb

# the specification's starting utilization, cells and macros over the core
TARGET_PCT = 54.0
TOLERANCE_PCT = 1.0

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")


def stop(text):
    print(f"utilization can't run: {text}")
    sys.exit(2)


def area(box):
    return box.dx() * box.dy()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="floorplan database (.odb)")
    args = parser.parse_args()

    path = Path(args.database)
    if not path.is_file():
        stop(f"can't read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        stop(f"{path} holds no design")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron() ** 2

    core = area(block.getCoreArea()) / units
    if core <= 0:
        stop(f"{path} has no core area")

    cells = 0.0
    macros = 0.0
    physical = 0.0
    counts = {"cells": 0, "macros": 0, "physical": 0}
    for instance in block.getInsts():
        master = instance.getMaster()
        size = master.getWidth() * master.getHeight() / units
        if master.isBlock():
            macros += size
            counts["macros"] += 1
        elif master.getType() in PHYSICAL:
            physical += size
            counts["physical"] += 1
        else:
            cells += size
            counts["cells"] += 1
    if not counts["cells"]:
        stop(f"{path} holds no standard cell")

    utilization = 100.0 * (cells + macros) / core
    with_physical = 100.0 * (cells + macros + physical) / core
    low = TARGET_PCT - TOLERANCE_PCT
    high = TARGET_PCT + TOLERANCE_PCT
    print(f"utilization {path.name}: core {block.getCoreArea().dx() / block.getDbUnitsPerMicron():.2f} x "
          f"{block.getCoreArea().dy() / block.getDbUnitsPerMicron():.2f} um, {core:.1f} um2")
    print(f"  cells   {counts['cells']:>7}  {cells:10.1f} um2")
    print(f"  macros  {counts['macros']:>7}  {macros:10.1f} um2")
    print(f"  taps, fill and decap {counts['physical']}, {physical:.1f} um2, left out ({with_physical:.2f}% with them)")
    print(f"utilization_pct {utilization:.2f} (cells and macros over the core, wanted {low:.0f} to {high:.0f})")
    if not low <= utilization <= high:
        print(f"utilization FAIL: {utilization:.2f}% outside {low:.0f} to {high:.0f}%")
        return 1
    print("utilization PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
