"""Compares a synthesized netlist register by register with a database's netlist and writes the patch."""

import argparse
import difflib
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Graph, Netlist, base_name, parse_function, read_liberty  # noqa: E402

FLOP = re.compile(r"^(?:DFF|SDF)([HL])")
CLONE = re.compile(r"^(.*)_part\d+$")
PREFIX = "resync_"


def unit_of(name):
    parts = name.split(".")
    if re.match(r"^g_lane\[\d+\]$", parts[0]):
        if len(parts) > 3 and parts[2].startswith("u_"):
            return "%s.%s.%s" % tuple(parts[:3])
        return "%s.%s" % tuple(parts[:2]) if len(parts) > 2 else parts[0]
    if len(parts) > 1:
        return parts[0]
    return "keyer"


class Side:
    """One netlist with its drivers, endpoints and clock sources."""

    def __init__(self, label, netlist, cells):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                self.kind[name] = "macro" if any(net is not None for net in pins.values()) else "physical"
            elif cell.sequential:
                match = FLOP.match(base_name(master))
                if match:
                    self.kind[name] = "flop" + match.group(1)
                elif base_name(master).startswith("ICG"):
                    self.kind[name] = "gate"
                else:
                    self.kind[name] = "state"
            elif cell.functions:
                self.kind[name] = "logic"
            elif cell.directions and any(net is not None for net in pins.values()):
                self.kind[name] = "macro"
            else:
                self.kind[name] = "physical"
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.drivers:
                        raise SystemExit("compare: %s net %s has two drivers" % (label, net))
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for net in netlist.port_bits("input"):
            self.drivers[net] = ("port", net)
        for left, right in netlist.aliases:
            self.drivers[left] = ("alias", right)
            self.loads[right].append(("alias", left))
        self.outputs = [net for net in netlist.port_bits("output")]

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit("compare: no Liberty view for %s" % master)
        bus = pin.split("[")[0]
        return cell.directions.get(pin, cell.directions.get(bus))

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def clock_source(self, net, canonical):
        """The port or clock gate that a clock net comes from, through buffers."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net)
            name, pin = driver
            if name == "port":
                return ("port", pin)
            if name == "alias":
                net = pin
                continue
            kind = self.kind[name]
            if kind == "gate":
                return ("gate", canonical(name))
            if kind == "logic" and re.match(r"^(BUF|INV|CKINV|HB)", base_name(self.master(name))):
                inputs = [p for p in self.netlist.instances[name][1] if self.direction(self.master(name), p) == "input"]
                net = self.pin_net(name, inputs[0])
                continue
            return ("cell", name)
        return ("loop", net)


class Compare:
    def __init__(self, new, old):
        self.new = new
        self.old = old
        self.graph = Graph()
        self.functions = {}
        self.literal = {"new": {}, "old": {}}

        old_gates = {name for name, kind in old.kind.items() if kind == "gate"}

        def old_canonical(name):
            match = CLONE.match(name)
            if match and match.group(1) in old_gates:
                return match.group(1)
            return name

        self.old_canonical = old_canonical
        self.old_gates = sorted({old_canonical(name) for name in old_gates})
        self.new_gates = sorted(name for name, kind in new.kind.items() if kind == "gate")

        # registers that both netlists hold, as flops of the same edge, are paired by name;
        # the rest by function (correspond)
        self.pair_new = {name: name for name, kind in new.kind.items()
                         if kind.startswith("flop") and old.kind.get(name) == kind}
        self.pair_old = dict(self.pair_new)
        self.classes = {}
        self.macros = {name for name, kind in new.kind.items()
                       if kind == "macro" and old.kind.get(name) == "macro"
                       and new.master(name) == old.master(name)}

    # functions

    def leaf_key(self, side, name, pin):
        if name in self.macros:
            return ("out", name, pin)
        pairs = self.pair_new if side is self.new else self.pair_old
        if name in pairs:
            return ("out", name if side is self.new else pairs[name], pin)
        if (side.label, name) in self.classes:
            return ("class", self.classes[(side.label, name)], pin)
        return ("out", side.label, name, pin)

    def correspond(self):
        """Pairs the registers that no name pairs by the function of their next state.

        Registers of one clock start in one class, whose outputs read as one input;
        classes split by the simulated next state until none splits, and a class with
        registers of both netlists pairs them in name order. The endpoint comparison
        then proves or refutes each pair."""
        members = []
        for side, pairs in ((self.new, self.pair_new), (self.old, self.pair_old)):
            for name, kind in side.kind.items():
                if kind.startswith("flop") and name not in pairs:
                    members.append((side, name))
        if not any(side is self.new for side, _ in members) or not any(side is self.old for side, _ in members):
            return 0
        signature = {}
        for side, name in members:
            canonical = (lambda n: n) if side is self.new else self.old_canonical
            source = side.clock_source(side.pin_net(name, "CLK"), canonical)
            if side is self.new:
                source = self.mapped_source(source)
            signature[(side.label, name)] = (side.kind[name], source)
        while True:
            labels = {}
            self.classes = {}
            for key in sorted(signature, key=lambda k: (str(signature[k]), k)):
                self.classes[key] = labels.setdefault(signature[key], len(labels))
            self.literal = {"new": {}, "old": {}}
            literals = {}
            for side, name in members:
                literals[(side.label, name)] = self.net_literal(side, side.pin_net(name, "D"))
            values, mask = self.graph.simulate(256, 2)
            refined = {key: (signature[key], self.graph.word(values, mask, literals[key])) for key in signature}
            if len(set(refined.values())) == len(labels):
                break
            signature = refined
        by_class = defaultdict(lambda: ([], []))
        for (label, name), number in self.classes.items():
            by_class[number][0 if label == "new" else 1].append(name)
        paired = 0
        for new_names, old_names in by_class.values():
            for new_name, old_name in zip(sorted(new_names), sorted(old_names)):
                self.pair_new[new_name] = old_name
                self.pair_old[old_name] = new_name
                paired += 1
        self.classes = {}
        self.literal = {"new": {}, "old": {}}
        return paired

    def net_literal(self, side, net):
        memo = self.literal[side.label]
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current is None:
                raise SystemExit("compare: %s has an open input" % side.label)
            if current.startswith("const:"):
                memo[current] = int(current[6:])
                stack.pop()
                continue
            driver = side.drivers.get(current)
            if driver is None:
                memo[current] = self.graph.input(("undriven", side.label, current))
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                memo[current] = self.graph.input(("port", pin))
                stack.pop()
                continue
            if name == "alias":
                if pin in memo:
                    memo[current] = memo[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            if side.kind[name] != "logic":
                memo[current] = self.graph.input(self.leaf_key(side, name, pin))
                stack.pop()
                continue
            master, pins = side.netlist.instances[name]
            tree = self.function(master, pin)
            inputs = {p: n for p, n in pins.items() if side.direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.graph.evaluate(tree, {p: memo[n] for p, n in inputs.items()})
            stack.pop()
        return memo[net]

    def function(self, master, pin):
        key = (base_name(master), pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.new.cells[master].functions[pin])
        return self.functions[key]

    # endpoints, each as key -> net

    def endpoints(self, side, gate_name):
        found = {}
        for name, kind in side.kind.items():
            pins = side.netlist.instances[name][1]
            if kind.startswith("flop"):
                if side is self.new:
                    found[("reg", name)] = pins.get("D")
                elif name in self.pair_old:
                    found[("reg", self.pair_old[name])] = pins.get("D")
                else:
                    found[("reg-old", name)] = pins.get("D")
            elif kind == "gate":
                key = ("gate", gate_name(name))
                if key not in found or not CLONE.match(name):
                    found[key] = pins.get("ENA")
            elif kind == "macro":
                for pin, net in pins.items():
                    if side.direction(side.master(name), pin) == "input" and pin not in ("clk", "CLK"):
                        found[("macro", name, pin)] = net
        for net in side.outputs:
            if not net.startswith("scan_out"):
                found[("port", net)] = net
        return found

    def pair_renamed(self):
        """Pairs registers left over that the new RTL renamed: same unit, bit, edge and clock,
        and like names. Their next states are then compared as any pair's."""
        def bit(name):
            found = re.findall(r"\[(\d+)\]", name)
            return found[-1] if found else None

        def source(side, name):
            canonical = (lambda n: n) if side is self.new else self.old_canonical
            found = side.clock_source(side.pin_net(name, "CLK"), canonical)
            return self.mapped_source(found) if side is self.new else found

        old_left = [name for name, kind in self.old.kind.items() if kind.startswith("flop") and name not in self.pair_old]
        paired = 0
        for name, kind in sorted(self.new.kind.items()):
            if not kind.startswith("flop") or name in self.pair_new:
                continue
            best = None
            for other in old_left:
                if other in self.pair_old or self.old.kind[other] != kind:
                    continue
                if unit_of(other) != unit_of(name) or bit(other) != bit(name):
                    continue
                ratio = difflib.SequenceMatcher(None, name, other).ratio()
                if ratio > 0.8 and (best is None or ratio > best[0]) and source(self.new, name) == source(self.old, other):
                    best = (ratio, other)
            if best:
                self.pair_new[name] = best[1]
                self.pair_old[best[1]] = name
                paired += 1
        return paired

    def map_gates(self):
        """New clock gates to the database's, by the registers that they clock."""
        votes = defaultdict(Counter)
        new_source = {}
        old_source = {}
        for name, old_name in self.pair_new.items():
            new_source[name] = self.new.clock_source(self.new.pin_net(name, "CLK"), lambda n: n)
            old_source[name] = self.old.clock_source(self.old.pin_net(old_name, "CLK"), self.old_canonical)
            if new_source[name][0] == "gate" and old_source[name][0] == "gate":
                votes[new_source[name][1]][old_source[name][1]] += 1
        mapping = {}
        taken = set()
        ranked = sorted(votes.items(), key=lambda item: -item[1].most_common(1)[0][1])
        for gate, counter in ranked:
            for old_gate, count in counter.most_common():
                if old_gate not in taken:
                    mapping[gate] = old_gate
                    taken.add(old_gate)
                    break
        for gate in self.new_gates:
            if gate not in mapping and gate in self.old_gates and gate not in taken:
                mapping[gate] = gate
                taken.add(gate)
        self.gate_map = mapping
        self.new_source = new_source
        self.old_source = old_source
        return mapping

    def mapped_source(self, source):
        if source[0] == "gate":
            if source[1] in self.gate_map:
                return ("gate", self.gate_map[source[1]])
            return ("newgate", source[1])
        return source

    def run(self, sat_conflicts, workdir):
        self.map_gates()
        self.by_function = self.correspond()
        self.by_name = self.pair_renamed()
        self.map_gates()
        new_ends = self.endpoints(self.new, lambda n: self.gate_map.get(n, "new:" + n))
        old_ends = self.endpoints(self.old, self.old_canonical)

        pairs = []
        self.added = []
        for key, net in sorted(new_ends.items()):
            if key in old_ends:
                pairs.append((key, self.net_literal(self.new, net), self.net_literal(self.old, old_ends[key])))
            else:
                self.added.append(key)
        self.removed = sorted(key for key in old_ends if key not in new_ends)

        structural = [pair for pair in pairs if pair[1] == pair[2]]
        rest = [pair for pair in pairs if pair[1] != pair[2]]
        values, mask = self.graph.simulate(1024, 1)
        different = []
        undecided = []
        for pair in rest:
            if self.graph.word(values, mask, pair[1]) != self.graph.word(values, mask, pair[2]):
                different.append(pair)
            else:
                undecided.append(pair)
        proved = []
        if undecided:
            outputs = [self.graph.exclusive(a, b) for _, a, b in undecided]
            miter = Path(workdir) / "miter.aig"
            result = Path(workdir) / "miter_swept.aig"
            self.graph.write_aiger(miter, outputs)
            script = "&r %s; &fraig; &sat -z -C %d; &w %s" % (miter, sat_conflicts, result)
            run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
            if run.returncode != 0 or not result.exists():
                raise SystemExit("compare: the SAT sweep failed\n%s%s" % (run.stdout, run.stderr))
            left = Graph.read_aiger_outputs(result)
            if len(left) != len(undecided):
                raise SystemExit("compare: the SAT sweep returned %d of %d outputs" % (len(left), len(undecided)))
            for pair, literal in zip(undecided, left):
                (proved if literal == 0 else different).append(pair)
        self.different = sorted(pair[0] for pair in different)
        self.equal_structure = len(structural)
        self.equal_proved = len(proved)
        self.compared = len(pairs)

        # registers and gates whose clock source changed
        self.reclocked = []
        for name in sorted(self.pair_new):
            if self.mapped_source(self.new_source[name]) != self.old_source[name]:
                self.reclocked.append(name)

    # the patch

    def old_nets_by_literal(self):
        """Nets of the database that may serve a copied cone: none at a port, buffered nets last."""
        chosen = {}
        port_nets = set(self.old.outputs) | set(self.old.netlist.port_bits("input"))
        ranked = []
        for net, (name, pin) in self.old.drivers.items():
            if net in port_nets or name in ("port", "alias"):
                continue
            kind = self.old.kind[name]
            if kind in ("gate", "physical", "state"):
                continue
            master = self.old.master(name)
            buffered = kind == "logic" and re.match(r"^(BUF|HB)", base_name(master)) is not None
            ranked.append((buffered, net, name, pin))
        ranked.sort()
        for buffered, net, name, pin in ranked:
            literal = self.net_literal(self.old, net)
            if literal not in chosen:
                chosen[literal] = (name, pin)
        # an input port's own net only through its input buffer
        for net in self.old.netlist.port_bits("input"):
            literal = self.net_literal(self.old, net)
            if literal in chosen:
                continue
            for name, pin in self.old.loads.get(net, []):
                if name != "alias" and re.match(r"^BUF", base_name(self.old.master(name))):
                    output = [p for p in self.old.netlist.instances[name][1]
                              if self.old.direction(self.old.master(name), p) == "output"][0]
                    chosen[literal] = (name, output)
                    break
            else:
                chosen[literal] = ("port", net)
        return chosen

    def proved_matches(self, roots, reuse, sat_conflicts, workdir):
        """Database nets equal to nets of the cones to copy, by simulation and then proof."""
        needed = []
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.net_literal(self.new, net) in reuse:
                continue
            driver = self.new.drivers.get(net)
            if driver is None or driver[0] in ("port", "alias") or self.new.kind[driver[0]] != "logic":
                continue
            needed.append(net)
            master, pins = self.new.netlist.instances[driver[0]]
            stack.extend(n for p, n in pins.items() if self.new.direction(master, p) == "input")
        if not needed:
            return 0
        values, mask = self.graph.simulate(1024, 3)
        by_word = {}
        for literal in reuse:
            by_word.setdefault(self.graph.word(values, mask, literal), literal)
        candidates = []
        for net in needed:
            literal = self.net_literal(self.new, net)
            word = self.graph.word(values, mask, literal)
            if word in (0, mask) or word not in by_word:
                continue
            candidates.append((literal, by_word[word]))
        if not candidates:
            return 0
        outputs = [self.graph.exclusive(a, b) for a, b in candidates]
        miter = Path(workdir) / "reuse.aig"
        result = Path(workdir) / "reuse_swept.aig"
        self.graph.write_aiger(miter, outputs)
        script = "&r %s; &fraig; &sat -z -C %d; &w %s" % (miter, sat_conflicts, result)
        run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if run.returncode != 0 or not result.exists():
            raise SystemExit("compare: the SAT sweep of the cones failed\n%s%s" % (run.stdout, run.stderr))
        proved = 0
        for (literal, old_literal), left in zip(candidates, Graph.read_aiger_outputs(result)):
            if left == 0 and literal not in reuse:
                reuse[literal] = reuse[old_literal]
                proved += 1
        return proved

    def patch(self, output, scan_masters, sat_conflicts, workdir):
        reuse = self.old_nets_by_literal()
        new_ends = self.endpoints(self.new, lambda n: self.gate_map.get(n, "new:" + n))
        roots = [new_ends[key] for key in self.different]
        for key in self.added:
            if key[0] == "reg":
                roots.append(self.new.pin_net(key[1], "D"))
            elif key[0] == "gate":
                roots.append(self.new.pin_net(key[1][4:], "ENA"))
        self.proved_reuse = self.proved_matches(roots, reuse, sat_conflicts, workdir)
        lines = []
        cells = {}
        nets = {}
        units = Counter()
        reused = Counter()

        def new_net(net):
            if net not in nets:
                nets[net] = PREFIX + net.lstrip("\\")
                lines.append(["net", nets[net]])
            return ["net", nets[net]]

        def reference(net, unit):
            """The database net that carries net of the new netlist, copying its cone where none does."""
            stack = [net]
            result = {}
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                literal = self.net_literal(self.new, current)
                if literal in reuse:
                    name, pin = reuse[literal]
                    result[current] = ["port", pin] if name == "port" else ["pin", name, pin]
                    reused[unit] += 1
                    stack.pop()
                    continue
                driver = self.new.drivers.get(current)
                if driver is None or driver[0] in ("port", "alias"):
                    raise SystemExit("compare: no database net for %s" % current)
                name, pin = driver
                kind = self.new.kind[name]
                if kind.startswith("flop") and name not in self.pair_new:
                    result[current] = new_net(current)
                    stack.pop()
                    continue
                if kind != "logic":
                    raise SystemExit("compare: %s of %s has no database net" % (pin, name))
                master, pins = self.new.netlist.instances[name]
                inputs = {p: n for p, n in pins.items() if self.new.direction(master, p) == "input"}
                missing = [n for n in inputs.values() if n not in result]
                if missing:
                    stack.extend(missing)
                    continue
                cell = PREFIX + name
                if cell not in cells:
                    cells[cell] = unit
                    units[unit] += 1
                    lines.append(["cell", cell, master, unit])
                    for p, n in inputs.items():
                        lines.append(["pin", cell, p, result[n]])
                    for p, n in pins.items():
                        if n is not None and self.new.direction(master, p) == "output":
                            lines.append(["pin", cell, p, new_net(n)])
                result[current] = ["net", nets[current]]
                stack.pop()
            return result[net]

        # new clock gates, then new registers, then the changed endpoints
        new_gates = sorted(key[1][4:] for key in self.added if key[0] == "gate")
        for gate in new_gates:
            master, pins = self.new.netlist.instances[gate]
            cell = PREFIX + gate
            unit = unit_of(gate)
            units[unit] += 1
            lines.append(["gate", cell, "ICGx4_ASAP7_75t_L", unit])
            lines.append(["pin", cell, "GCLK", new_net(pins["GCLK"])])
        for key in self.added:
            if key[0] == "reg":
                name = key[1]
                master, pins = self.new.netlist.instances[name]
                scan = scan_masters(master)
                cell = name if name not in self.old.kind and not re.match(r"^_\d+_$", name) else PREFIX + name
                units[unit_of(name)] += 1
                lines.append(["flop", cell, scan, unit_of(name)])
                lines.append(["pin", cell, "QN", new_net(pins["QN"])])
        for gate in new_gates:
            master, pins = self.new.netlist.instances[gate]
            lines.append(["pin", PREFIX + gate, "ENA", reference(pins["ENA"], unit_of(gate))])
            lines.append(["clock", PREFIX + gate, self.clock_target(self.new.clock_source(pins["CLK"], lambda n: n))])
        for key in self.added:
            if key[0] == "reg":
                name = key[1]
                pins = self.new.netlist.instances[name][1]
                cell = name if name not in self.old.kind and not re.match(r"^_\d+_$", name) else PREFIX + name
                lines.append(["pin", cell, "D", reference(pins["D"], unit_of(name))])
                source = self.new.clock_source(pins["CLK"], lambda n: n)
                lines.append(["clock", cell, self.clock_target(source)])
                lines.append(["scan", cell, self.domain(source)])
            elif key[0] not in ("gate",):
                raise SystemExit("compare: the new netlist has an endpoint %s that the database lacks" % (key,))

        for key in self.different:
            net = new_ends[key]
            if key[0] == "reg":
                lines.append(["rewire", self.pair_new[key[1]], "D", reference(net, unit_of(key[1]))])
            elif key[0] == "gate":
                lines.append(["rewire_gate", key[1], "ENA", reference(net, unit_of(key[1]))])
            elif key[0] == "macro":
                lines.append(["rewire", key[1], key[2], reference(net, unit_of(key[1]))])
            else:
                driver = self.old.drivers.get(key[1])
                target = reference(net, "keyer")
                if driver and driver[0] not in ("port", "alias") and re.match(r"^BUF", base_name(self.old.master(driver[0]))):
                    lines.append(["rewire", driver[0], "A", target])
                else:
                    lines.append(["rewire_port", key[1], target])
        for name in self.reclocked:
            source = self.new.clock_source(self.new.pin_net(name, "CLK"), lambda n: n)
            lines.append(["clock", self.pair_new[name], self.clock_target(source)])

        # a register that the new RTL renamed takes its new name, where the database has
        # no cell of that name; numeric names stay. Lines above name it as it was.
        for name, old_name in sorted(self.pair_new.items()):
            if name != old_name and name not in self.old.kind and not re.match(r"^_\d+_$", name):
                lines.append(["rename", old_name, name])

        with open(output, "w") as stream:
            for line in lines:
                stream.write(tcl_list(line) + "\n")
        self.patch_cells = units
        self.reused = reused
        return lines

    def clock_target(self, source):
        if source[0] == "gate":
            if source[1] in self.gate_map:
                return ["gate", self.gate_map[source[1]]]
            return ["net", PREFIX + self.new.pin_net(source[1], "GCLK").lstrip("\\")]
        if source[0] == "port":
            return ["port", source[1]]
        raise SystemExit("compare: a new register's clock comes from %s" % (source,))

    def domain(self, source):
        while source[0] == "gate":
            source = self.new.clock_source(self.new.pin_net(source[1], "CLK"), lambda n: n)
        if source[0] != "port":
            raise SystemExit("compare: no clock port behind %s" % (source,))
        return source[1]


def tcl_list(items):
    def word(item):
        if isinstance(item, list):
            return "{" + tcl_list(item) + "}"
        text = str(item)
        if re.search(r"[\s{}\[\]\\$\"]", text) or not text:
            return "{" + text + "}"
        return text
    return " ".join(word(item) for item in items)


def scan_master_for(cells):
    def choose(master):
        match = re.match(r"^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            raise SystemExit("compare: no scan twin for %s" % master)
        edge, size, vt = match.groups()
        twin = "SDF%s%s_ASAP7_75t_%s" % (edge, size, vt)
        if twin not in cells:
            raise SystemExit("compare: the Liberty has no %s" % twin)
        return twin
    return choose


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized", type=Path, help="netlist of the new RTL, banned cells mapped")
    parser.add_argument("start", type=Path, help="netlist of the start database")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--patch", type=Path, help="the patch for flow/resync/patch.tcl")
    parser.add_argument("--conflicts", type=int, default=100000)
    parser.add_argument("--expect-equal", action="store_true", help="stop on any difference (a patched database)")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Side("new", Netlist(arguments.synthesized), cells)
    old = Side("old", Netlist(arguments.start), cells)
    compare = Compare(new, old)
    workdir = tempfile.TemporaryDirectory()
    compare.run(arguments.conflicts, workdir.name)

    lines = []
    flops_new = sum(1 for kind in new.kind.values() if kind.startswith("flop"))
    flops_old = sum(1 for kind in old.kind.values() if kind.startswith("flop"))
    lines.append("registers: %d synthesized, %d in the database, %d paired by name, %d by function, %d renamed" % (
        flops_new, flops_old, len(compare.pair_new) - compare.by_function - compare.by_name, compare.by_function,
        compare.by_name))
    lines.append("clock gates: %d synthesized, %d in the database (clones joined), %d mapped" % (
        len(compare.new_gates), len(compare.old_gates), len(compare.gate_map)))
    lines.append("endpoints compared: %d; equal by structure %d, proved equal %d, different %d" % (
        compare.compared, compare.equal_structure, compare.equal_proved, len(compare.different)))
    lines.append("new endpoints: %d; database endpoints without a synthesized one: %d; registers clocked anew: %d" % (
        len(compare.added), len(compare.removed), len(compare.reclocked)))
    differences = len(compare.different) + len(compare.added) + len(compare.removed) + len(compare.reclocked)
    lines.append("differences: %d" % differences)
    for key in compare.different:
        lines.append("  different %s" % " ".join(key))
    for key in compare.added:
        lines.append("  new %s" % " ".join(key))
    for key in compare.removed:
        lines.append("  gone %s" % " ".join(key))
    for name in compare.reclocked:
        lines.append("  clock %s" % name)

    if arguments.patch:
        compare.patch(arguments.patch, scan_master_for(cells), arguments.conflicts, workdir.name)
        total = sum(compare.patch_cells.values())
        lines.append("patch: %d cells to add; %d nets of the copied cones proved equal to database nets and taken from there" % (
            total, compare.proved_reuse))
        for unit in sorted(set(compare.patch_cells) | set(compare.reused)):
            lines.append("  %-28s %6d cells added, %6d database nets reused" % (
                unit, compare.patch_cells.get(unit, 0), compare.reused.get(unit, 0)))
    text = "\n".join(lines) + "\n"
    arguments.report.write_text(text)
    sys.stdout.write(text)
    if arguments.expect_equal and differences:
        print("compare: the patched database still differs from the synthesized netlist in %d places" % differences,
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
