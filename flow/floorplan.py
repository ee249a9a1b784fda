#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

from cell_count import lef_sizes, netlist_masters

SITE = 0.054
ROW = 0.27
MARGIN = 2.16
M4_PITCH = 0.048
M4_OFFSET = 0.012

UTILIZATION = 0.54
ASPECT = 1.45
ASPECT_RANGE = (1.3, 1.6)
HEIGHT_RANGE = (175.0, 190.0)

WEST_BAND = 25.0
PAIR_CHANNEL = 20.0
EAST_BAND = 20.0
MOUTH_DEPTH = 5.0
ROW_HALO = 1.08
MIN_ROW = 14.0

HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
HOLD_BUFFERS_PER_INPUT = 5
HOLD_FILL = 0.5

PLATE = "fakeram7_2048x39"
FLARE = "fakeram7_64x256"


def snap(value, grid, origin=0.0, up=False):
    steps = (value - origin) / grid
    steps = math.ceil(steps - 1e-9) if up else round(steps)
    return round(origin + steps * grid, 4)


def lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M).group(1)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
        y0, y1 = map(float, re.search(r"RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+)", pin_body).groups())
        pins[name] = (direction, (y0 + y1) / 2)
    return pins


def track_error(y, pin_y, height, flipped):
    centre = y + (height - pin_y if flipped else pin_y)
    residue = (centre - M4_OFFSET) % M4_PITCH
    return min(residue, M4_PITCH - residue)


def place_row(wanted, core_y0, pin_y, height, flipped, up=False):
    # the nearest row whose macro puts its pins on the M4 tracks (within 3 nm)
    first = snap(wanted, ROW, core_y0, up)
    candidates = []
    for step in range(-8, 9):
        y = round(first + step * ROW, 4)
        if up and y < wanted - 1e-9:
            continue
        candidates.append((round(track_error(y, pin_y, height, flipped), 4), abs(y - wanted), y))
    tolerance = max(min(c[0] for c in candidates), 0.003)
    y = min((c for c in candidates if c[0] <= tolerance), key=lambda c: c[1])[2]

    # rows and M4 tracks share a grid only every 2.16 um, so the last few nm move the macro off its row
    centre = y + (height - pin_y if flipped else pin_y)
    residue = (centre - M4_OFFSET) % M4_PITCH
    shift = -residue if residue < M4_PITCH / 2 else M4_PITCH - residue
    return round(y + shift, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="path stem of the .env and .tcl files")
    args = parser.parse_args()

    lefs = {Path(p).stem: p for p in args.lef}
    kit = Path(args.lef[0]).parent
    sizes = lef_sizes(list(args.lef) + [str(p) for p in sorted(kit.glob("asap7sc7p5t_28_*_1x_*.lef"))])
    instances = netlist_masters(args.netlist, sizes)

    # cell area as placed, with every flop but the reset synchronizer stages in its scan twin
    sync_file = Path(args.netlist).parent / "reset_sync_instances.txt"
    sync_prefixes = [line.strip() + ".stage" for line in sync_file.read_text().splitlines() if line.strip()]
    cell_area = 0.0
    scan_delta = 0.0
    for master, names in instances.items():
        if master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        cell_area += len(names) * width * height
        twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        if twin != master:
            swapped = [n for n in names if not any(n.startswith(p) for p in sync_prefixes)]
            scan_delta += len(swapped) * (sizes[twin][0] - width) * height
    plate_w, plate_h = sizes[PLATE]
    flare_w, flare_h = sizes[FLARE]
    plates = len(instances.get(PLATE, []))
    flares = len(instances.get(FLARE, []))
    macro_area = plates * plate_w * plate_h + flares * flare_w * flare_h
    total = cell_area + scan_delta + macro_area
    core_area = total / UTILIZATION
    print(f"cells {cell_area:.1f} um2, scan flops add {scan_delta:.1f} um2")
    print(f"macros {plates} x {PLATE} + {flares} x {FLARE} = {macro_area:.1f} um2")
    print(f"core area ({cell_area:.1f} + {scan_delta:.1f} + {macro_area:.1f}) / {UTILIZATION} = {core_area:.1f} um2")

    # height near the aspect target, kept inside the range the plate macros allow
    ideal = math.sqrt(core_area / ASPECT)
    height = snap(min(max(ideal, HEIGHT_RANGE[0]), HEIGHT_RANGE[1]), ROW)
    width = snap(core_area / height, SITE, up=True)
    aspect = width / height
    die_w = width + 2 * MARGIN
    die_h = height + 2 * MARGIN
    print(f"height sqrt({core_area:.1f} / {ASPECT}) = {ideal:.2f} um, limited to {HEIGHT_RANGE[0]:.0f}..{HEIGHT_RANGE[1]:.0f} and on rows: {height:.2f} um")
    print(f"core {width:.3f} x {height:.2f} um, aspect {aspect:.3f}, utilization {100 * total / (width * height):.2f}%")
    print(f"die {die_w:.3f} x {die_h:.2f} um ({MARGIN} um margin), aspect {die_w / die_h:.3f}")
    for value, what in ((aspect, "core"), (die_w / die_h, "die")):
        if not ASPECT_RANGE[0] <= value <= ASPECT_RANGE[1]:
            raise SystemExit(f"{what} aspect {value:.3f} outside {ASPECT_RANGE}")

    x0, y0 = MARGIN, MARGIN
    x1, y1 = x0 + width, y0 + height
    mid = y0 + height / 2

    # plate line buffer: even pair then odd pair, each pair face to face across its channel
    plate_pins = lef_pins(lefs[PLATE], PLATE)
    flare_pins = lef_pins(lefs[FLARE], FLARE)
    plate_pin_y = plate_pins["rd_out[0]"][1]
    flare_pin_y = flare_pins["rd_out[0]"][1]
    even_y = place_row(y0 + (height - plate_h) / 2, y0, plate_pin_y, plate_h, False)
    odd_y = place_row(y0 + (height - plate_h) / 2, y0, plate_pin_y, plate_h, True)
    even_west = snap(x0 + WEST_BAND, SITE, x0)
    even_east = snap(even_west + plate_w + PAIR_CHANNEL, SITE, x0)
    odd_west = snap(even_east + plate_w, SITE, x0, up=True)
    odd_east = snap(odd_west + plate_w + PAIR_CHANNEL, SITE, x0)
    macros = [
        ("u_line0_even", PLATE, even_west, even_y, "MY"),
        ("u_line1_even", PLATE, even_east, even_y, "R0"),
        ("u_line0_odd", PLATE, odd_west, odd_y, "R180"),
        ("u_line1_odd", PLATE, odd_east, odd_y, "MX"),
    ]

    # flare banks stacked on the middle line, read pins towards it, pins facing west
    flare_x = snap(x1 - EAST_BAND - flare_w, SITE, x0)
    lower_y = place_row(mid - flare_h, y0, flare_pin_y, flare_h, True)
    upper_y = place_row(lower_y + flare_h, y0, flare_pin_y, flare_h, False, up=True)
    macros += [
        ("u_bank0", FLARE, flare_x, lower_y, "MX"),
        ("u_bank1", FLARE, flare_x, upper_y, "R0"),
    ]
    if flare_x < x0 + 2 * width / 3:
        raise SystemExit("flare banks fall outside the east third")

    # rows beside a macro, between macros or up to the core edge, are either cut away or at least 14 um long
    edges = sorted({x0, x1} | {x for _, m, x, _, _ in macros} | {x + sizes[m][0] for _, m, x, _, _ in macros})
    for left, right in zip(edges, edges[1:]):
        row = right - left - 2 * ROW_HALO
        if 0 < row < MIN_ROW:
            raise SystemExit(f"a row of {row:.2f} um is left between x {left:.3f} and {right:.3f}")

    print(f"west band {even_west - x0:.2f} um, pair channels {even_east - even_west - plate_w:.2f} and {odd_east - odd_west - plate_w:.2f} um")
    print(f"lanes from x {odd_east + plate_w:.2f} to {flare_x:.2f} um, east band {x1 - flare_x - flare_w:.2f} um")
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        print(f"{name:13s} {master} {orient:4s} at ({x:.3f}, {y:.3f}) to ({x + w:.3f}, {y + h:.3f})")

    # room for hold buffers along the input pins, a soft blockage the placer leaves free
    buffer_w, _ = sizes[HOLD_BUFFER]
    soft = []
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        pins = plate_pins if master == PLATE else flare_pins
        inputs = [py for pin, (d, py) in pins.items() if d == "INPUT" and pin != "clk"]
        flipped = orient in ("MX", "R180")
        span = [h - py if flipped else py for py in (min(inputs), max(inputs))]
        rows = (max(span) - min(span)) / ROW
        per_row = math.ceil(len(inputs) * HOLD_BUFFERS_PER_INPUT / (rows * HOLD_FILL))
        strip = snap(per_row * buffer_w, SITE, up=True)
        face_east = orient in ("MY", "R180")
        edge = x + w + ROW_HALO if face_east else x - ROW_HALO - strip
        soft.append((edge, y + min(span), edge + strip, y + max(span)))
        print(f"{name:13s} hold room {len(inputs)} inputs x {HOLD_BUFFERS_PER_INPUT} over {rows:.0f} rows at {int(HOLD_FILL * 100)}%: {per_row} buffers a row, {strip:.3f} um")

    # channel mouths, so that the placer leaves the ends of each pair channel open
    for west, east, y in ((even_west, even_east, even_y), (odd_west, odd_east, odd_y)):
        left = west + plate_w + ROW_HALO
        right = east - ROW_HALO
        soft.append((left, y0, right, y + MOUTH_DEPTH))
        soft.append((left, y + plate_h - MOUTH_DEPTH, right, y1))

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output + ".env").write_text(
        f'DIE_AREA="0 0 {die_w:.3f} {die_h:.3f}"\n'
        f'CORE_AREA="{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"\n'
    )
    lines = ["set floorplan_macros {"]
    for name, master, x, y, orient in macros:
        lines.append(f"  {{{name} {master} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("set floorplan_soft_blockages {")
    for box in soft:
        lines.append("  {" + " ".join(f"{v:.3f}" for v in box) + "}")
    lines.append("}")
    Path(args.output + ".tcl").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
