import argparse
import os
import re
import sys
from pathlib import Path

import odb

UTILIZATION = (53.0, 55.0)
ASPECT = (1.3, 1.6)
ROUTING_LAYERS = ("M2", "M7")
VIDEO_CHAINS = range(0, 14)
FABRIC_CHAINS = range(14, 16)
SYNCHRONIZER_STAGES = 3

# the flow places vid_clk from the placement before pins, and the final placement moves the centroid by a few um
CLOCK_PIN_TOLERANCE = 0.05

SIDES = [
    (r"vid_clk$", "south"),
    (r"(vid_rst_n|in_\w+|plate_\w+)$", "west"),
    (r"out_\w+$", "east"),
    (r"(fab_clk|fab_rst_n|ahb_\w+)$", "north"),
    (r"(scan_en|test_mode|scan_in|scan_out)$", "south"),
]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

PLATE = "fakeram7_2048x39"
FLARE = "fakeram7_64x256"
PLATE_ROLES = ["line0_even", "line1_even", "line0_odd", "line1_odd"]
FLARE_ROLES = ["bank0", "bank1"]

misses = []


def report(ok, text):
    print(f"{'pass' if ok else 'MISS'}  {text}")
    if not ok:
        misses.append(text)


def stop(text):
    print(f"floorplan check can't run: {text}")
    sys.exit(2)


def read_settings(path, values=None):
    # make assignments and includes, with $(NAME) taken from earlier lines or the environment
    if values is None:
        values = {"KEYER_ROOT": os.environ.get("KEYER_ROOT", os.getcwd()), **os.environ}
    expand = lambda text: re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), text)
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"-?include\s+(.*)$", line)
        if include:
            for name in expand(include.group(1)).split():
                if not Path(name).is_file():
                    stop(f"{path} includes {name}, which does not exist")
                read_settings(name, values)
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        if operator == "+=":
            value = f"{values.get(name, '')} {value}"
        values[name] = expand(value).strip()
    return values


def read_block(path):
    if not Path(path).is_file():
        stop(f"no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{path} holds no design")
    return db, db.getChip().getBlock()


def area(box):
    return box.dx() * box.dy()


def cell_area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def loads(net):
    # instance input pins and output ports fed by a net, looking through buffers and inverters
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found.extend(net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
            else:
                found.append(iterm)
    return [item for item in found if not isinstance(item, odb.dbBTerm) or item.getIoType() == "OUTPUT"]


def clock_source(inst):
    # the port that clocks a register, through buffers, inverters and clock gates
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if CLOCK_GATE.match(master):
            iterm = driver.findITerm("CLK")
        elif BUFFER.match(master):
            iterm = next((item for item in driver.getITerms() if item.isInputSignal()), None)
        else:
            return None
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def pin_boxes(inst, pattern):
    return [iterm.getBBox() for iterm in inst.getITerms() if re.match(pattern, iterm.getMTerm().getName())]


def off_tracks(block, inst):
    # signal pins of the macro off the preferred-direction tracks of their layer, with the offset in dbu
    wrong = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
        grid = block.findTrackGrid(layer)
        if grid is None:
            return [(iterm.getMTerm().getName(), None)]
        horizontal = layer.getDirection() == "HORIZONTAL"
        value = centre(iterm.getBBox())[1 if horizontal else 0]
        count = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
        patterns = [grid.getGridPatternY(i) if horizontal else grid.getGridPatternX(i) for i in range(count)]
        offset = min(min((value - origin) % step, step - (value - origin) % step) for origin, number, step in patterns)
        if offset:
            wrong.append((iterm.getMTerm().getName(), offset))
    return wrong


def main():
    parser = argparse.ArgumentParser(description="holds the placed design and the flow settings to the floorplan and scan targets")
    parser.add_argument("placed", help="placed database (.odb)")
    parser.add_argument("--floorplan", help="database at the floorplan, default 2_1_floorplan.odb beside the placed one")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    args = parser.parse_args()

    if not Path(args.config).is_file():
        stop(f"no flow settings {args.config}")
    settings = read_settings(args.config)
    floorplan_path = Path(args.floorplan or Path(args.placed).parent / "2_1_floorplan.odb")

    db, block = read_block(args.placed)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    grid = tech.getManufacturingGrid()
    die = block.getDieArea()
    core = block.getCoreArea()
    um = lambda value: value / dbu
    print(f"placed {args.placed}, floorplan {floorplan_path}, settings {args.config}")

    # utilization at the floorplan
    _, floorplan = read_block(floorplan_path)
    fp_core = floorplan.getCoreArea()
    used = sum(cell_area(inst) for inst in floorplan.getInsts())
    utilization = 100.0 * used / area(fp_core)
    report(UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"utilization at the floorplan {utilization:.2f}% (cells and macros over the core), wanted {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")

    # outline
    aspect = die.dx() / die.dy()
    report(ASPECT[0] <= aspect <= ASPECT[1],
           f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, aspect {aspect:.3f}, wanted {ASPECT[0]} to {ASPECT[1]}")

    # macros
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        master = inst.getMaster().getName()
        roles = PLATE_ROLES if master == PLATE else FLARE_ROLES if master == FLARE else []
        role = next((r for r in roles if re.search(rf"(^|[./])u_{r}([./]|$)", inst.getName())), None)
        if role is None or role in macros:
            report(False, f"macro {inst.getName()} ({master}) has no role in the plan, or shares one")
            continue
        macros[role] = inst
    for role in PLATE_ROLES + FLARE_ROLES:
        if role not in macros:
            report(False, f"no macro instance for {role}")
    if len(macros) != len(PLATE_ROLES + FLARE_ROLES):
        macros = {}

    halo_x = settings.get("MACRO_ROWS_HALO_X")
    halo_y = settings.get("MACRO_ROWS_HALO_Y")
    if halo_x is None or halo_y is None:
        report(False, "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are not set, so the macros have no keep-out")
        halo_x = halo_y = "0"
    halo = (round(float(halo_x) * dbu), round(float(halo_y) * dbu))

    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    facing = {}
    for role, inst in macros.items():
        box = inst.getBBox()
        x, y = inst.getLocation()
        name = f"{inst.getName()} ({role}, {inst.getOrient()})"
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        report(inside, f"{name} inside the core at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")
        report(not (x % grid or y % grid), f"{name} on the manufacturing grid")
        wrong = off_tracks(block, inst)
        worst = max((offset for _, offset in wrong if offset is not None), default=0)
        report(not wrong, f"{name} signal pins on their routing tracks" +
               (f", {len(wrong)} are not ({wrong[0][0]} and others, up to {um(worst):.3f} um off)" if wrong else ""))

        read_y = [centre(b)[1] for b in pin_boxes(inst, r"rd_out")]
        pin_x = [centre(b)[0] for b in pin_boxes(inst, r"(rd_out|wd_in|addr_in|we_in|ce_in|clk)")]
        mid_x, mid_y = centre(box)
        read_half = "south" if max(read_y) < mid_y else "north" if min(read_y) > mid_y else "both"
        pin_side = "west" if max(pin_x) < mid_x else "east" if min(pin_x) > mid_x else "both"
        facing[role] = (read_half, pin_side, box)

        keepout = odb.Rect(box.xMin() - halo[0], box.yMin() - halo[1], box.xMax() + halo[0], box.yMax() + halo[1])
        inside_halo = [cell.getName() for cell in cells if overlap(cell.getBBox(), keepout)]
        report(not inside_halo,
               f"{name} keep-out of {halo_x} x {halo_y} um free of standard cells" + (f", holds {len(inside_halo)}: {', '.join(inside_halo[:3])}" if inside_halo else ""))

    if facing:
        # plate line buffer, even pair west of the odd pair, each pair face to face
        for parity, half in (("even", "south"), ("odd", "north")):
            pair = sorted((f"line0_{parity}", f"line1_{parity}"), key=lambda r: facing[r][2].xMin())
            for role in pair:
                report(facing[role][0] == half, f"{role} read pins in the {facing[role][0]} half, the plan wants {half}")
            report(facing[pair[0]][1] == "east" and facing[pair[1]][1] == "west",
                   f"{parity} pair face to face: {pair[0]} pins {facing[pair[0]][1]}, {pair[1]} pins {facing[pair[1]][1]}")
        even_east = max(facing[r][2].xMax() for r in ("line0_even", "line1_even"))
        odd_west = min(facing[r][2].xMin() for r in ("line0_odd", "line1_odd"))
        report(even_east < odd_west, "even pair west of the odd pair")

        # flare banks, pins west, read pins meeting at the middle line, in the east third
        lower, upper = sorted(FLARE_ROLES, key=lambda r: facing[r][2].yMin())
        for role in FLARE_ROLES:
            report(facing[role][1] == "west", f"{role} pins face {facing[role][1]}, the plan wants west")
        report(facing[lower][0] == "north" and facing[upper][0] == "south",
               f"flare read pins meet in the middle: lower {lower} reads {facing[lower][0]}, upper {upper} reads {facing[upper][0]}")
        third = core.xMin() + 2 * core.dx() / 3
        west = min(facing[r][2].xMin() for r in FLARE_ROLES)
        report(west >= third, f"flare banks in the east third: west edge {um(west):.2f} um, third at {um(third):.2f} um")

    # pins
    die_mid_y = (die.yMin() + die.yMax()) / 2
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    wrong = []
    for bterm in ports:
        name = bterm.getName()
        base = name.split("[")[0]
        wanted = next((side for pattern, side in SIDES if re.match(pattern, base)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        placed = all(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for bpin in bterm.getBPins())
        if wanted is None or not boxes or not placed:
            wrong.append(f"{name} is not placed, or has no side in the plan")
            continue
        box = boxes[0]
        sides = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        found = [side for side, on in sides.items() if on]
        if found != [wanted]:
            wrong.append(f"{name} on {' and '.join(found) or 'no edge'}, the plan wants {wanted}")
        elif base == "out_data":
            lane = int(name.split("[")[1].rstrip("]")) // 48
            half = "south" if centre(box)[1] < die_mid_y else "north"
            if half != ("south", "north")[min(lane, 1)]:
                wrong.append(f"{name} of lane {lane} in the {half} half of the east edge")
    report(not wrong, f"{len(ports) - len(wrong)} of {len(ports)} signal ports on their sides, out_data lanes in their halves" +
           (f", not: {'; '.join(wrong[:4])}" if wrong else ""))

    # vid_clk under the centroid of its sinks
    clock = block.findBTerm("vid_clk")
    sinks = []
    pending = [clock.getNet()] if clock else []
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master):
                pending.append(output_net(iterm.getInst()))
                continue
            sinks.append(iterm)
            if CLOCK_GATE.match(master) and iterm.getMTerm().getName() == "CLK":
                pending.append(iterm.getInst().findITerm("GCLK").getNet())
    if clock and sinks and clock.getBPins():
        sink_x = sum(centre(iterm.getBBox())[0] for iterm in sinks) / len(sinks)
        pin_x = centre(list(clock.getBPins())[0].getBBox())[0]
        limit = CLOCK_PIN_TOLERANCE * die.dx()
        report(abs(pin_x - sink_x) <= limit,
               f"vid_clk at x {um(pin_x):.2f} um, centroid of {len(sinks)} sinks at {um(sink_x):.2f} um (within {um(limit):.1f})")
    else:
        report(False, "vid_clk has no placed pin or no sinks")

    # reset synchronizer, found from vid_rst_n
    stages = []
    reset = block.findBTerm("vid_rst_n")
    net = reset.getNet() if reset else None
    while net is not None and len(stages) < SYNCHRONIZER_STAGES:
        flops = [item.getInst() for item in loads(net)
                 if isinstance(item, odb.dbITerm) and FLOP.match(item.getInst().getMaster().getName()) and item.getMTerm().getName() == "D"]
        if len(flops) != 1:
            break
        stages.append(flops[0])
        net = output_net(flops[0])
    report(len(stages) == SYNCHRONIZER_STAGES,
           f"reset synchronizer from vid_rst_n: {', '.join(f'{s.getName()} ({s.getMaster().getName()})' for s in stages) or 'none'}")
    stage_names = {s.getName() for s in stages}

    # scan flops and chains
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst for inst in flops if inst.getName() not in stage_names and not SCAN_FLOP.match(inst.getMaster().getName())]
    report(not plain, f"{len(flops) - len(stage_names)} flops besides the synchronizer stages are scan flops" +
           (f", {len(plain)} are not: {', '.join(f'{i.getName()} ({i.getMaster().getName()})' for i in plain[:4])}" if plain else ""))

    on_chain = {}
    for chain in list(VIDEO_CHAINS) + list(FABRIC_CHAINS):
        domain = "vid_clk" if chain in VIDEO_CHAINS else "fab_clk"
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        ending = None
        problem = None
        while net is not None:
            following = loads(net)
            scan_inputs = [item for item in following if isinstance(item, odb.dbITerm) and item.getMTerm().getName() == "SI"]
            outputs = [item for item in following if isinstance(item, odb.dbBTerm) and item.getName().startswith("scan_out")]
            if len(scan_inputs) + len(outputs) != 1:
                problem = f"fans out to {len(scan_inputs)} scan inputs and {len(outputs)} scan outputs after {length} flops"
                break
            if outputs:
                ending = outputs[0].getName()
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in on_chain:
                problem = f"meets chain {on_chain[inst.getName()]} at {inst.getName()}"
                break
            on_chain[inst.getName()] = chain
            source = clock_source(inst)
            if source != domain:
                problem = f"holds {inst.getName()} clocked by {source}"
                break
            length += 1
            net = output_net(inst)
        if problem is None and ending != f"scan_out[{chain}]":
            problem = f"ends at {ending or 'nothing'}"
        report(problem is None and length > 0,
               f"chain {chain} on {domain}: scan_in[{chain}] to scan_out[{chain}] through {length} flops" + (f", but {problem}" if problem else ""))
    scan_flops = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    report(not missing, f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain" + (f", not: {', '.join(missing[:4])}" if missing else ""))
    report(not stage_names & set(on_chain), "no synchronizer stage on a chain")

    # routing layers
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report(layers == ROUTING_LAYERS,
           f"signal routing layers MIN_ROUTING_LAYER {layers[0]} and MAX_ROUTING_LAYER {layers[1]}, wanted {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")

    if misses:
        print(f"floorplan check failed: {len(misses)} misses")
        for text in misses:
            print(f"  {text}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
