import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
REPOSITORY = Path(__file__).resolve().parent.parent
FLAVOURS = ("R", "L", "SL", "SRAM")
MACRO_MODELS = [
    KIT / "verilog" / "fakeram7_2048x39.v",
    REPOSITORY / "tb" / "models" / "fakeram7_64x256.sv",
]

# flop outputs change 1 ps after the edge, so that a zero-delay clock tree cannot race the data
FLOP_DELAY = "#0.001"


class CheckError(Exception):
    pass


def stop(text):
    raise CheckError(text)


def kit_models():
    if not os.environ.get("FLOW_HOME"):
        stop("FLOW_HOME is not set")
    files = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        stop(f"expected 5 cell model files in {KIT / 'verilog' / 'stdcell'}, found {len(files)}")
    return files


def port_directions(text):
    directions = {}
    for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", text):
        for name in names.split(","):
            name = name.strip()
            if name:
                directions[name] = direction
    return directions


def classify(ports, body):
    inputs = [port for port, direction in ports.items() if direction == "input"]
    outputs = [port for port, direction in ports.items() if direction == "output"]
    function = re.sub(r"//.*", "", body.split("// Timing")[0])
    gates = re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\);", function, re.M)
    if "altos_dff" in function:
        if "SI" in inputs and "SE" in inputs:
            return "scan_flop"
        return "flop"
    if "GCLK" in outputs:
        return "clock_gate"
    if "altos_latch" in function:
        return "latch"
    if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
        gate, terminals = gates[0]
        terminals = [terminal.strip() for terminal in terminals.split(",")]
        if terminals == [outputs[0], inputs[0]]:
            if gate == "buf":
                return "buffer"
            if gate == "not":
                return "inverter"
    if not inputs and len(outputs) == 1:
        return "tie"
    return "logic"


def read_kit_models():
    primitives = {}
    modules = {}
    for path in kit_models():
        text = path.read_text()
        for name, item in re.findall(r"^primitive\s+(\w+)(.*?^endprimitive)", text, re.S | re.M):
            item = f"primitive {name}{item}"
            if name in primitives and primitives[name] != item:
                stop(f"{path.name}: primitive {name} differs from an earlier copy")
            primitives[name] = item
        for name, item in re.findall(r"^module\s+(\w+)(.*?^endmodule)", text, re.S | re.M):
            if not name.endswith("_ASAP7_75t_R"):
                stop(f"{path.name}: module {name} has no RVT suffix")
            modules[name[: -len("_R")]] = f"module {name}{item}"
    if not modules:
        stop("no cell models read")
    return primitives, modules


def simulation_module(text):
    header, _, body = text.partition(";")
    ports = port_directions(body)
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)) & set(ports))
    assigns = "".join(f"\tassign delayed_{port} = {port};\n" for port in delayed)
    if "altos_dff" in body:
        for port, direction in ports.items():
            if direction == "output":
                body = re.sub(rf"^(\s*)buf\s*\(\s*{port}\s*,", rf"\1buf {FLOP_DELAY} ({port},", body, flags=re.M)
    body = re.sub(r"^endmodule", assigns + "endmodule", body, flags=re.M)
    return f"{header};{body}"


def physical_cells():
    names = set()
    for flavour in ("L", "R", "SL"):
        lef = KIT / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        text = lef.read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS CORE (SPACER|WELLTAP)", body):
                names.add(name)
    return sorted(names)


def build_models(folder):
    # run-time copies of the kit's RVT models, renamed for every flavour
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    primitives, modules = read_kit_models()
    kinds = {}
    simulation = ["`timescale 1ns/1ps\n"]
    stubs = []
    simulation.extend(item + "\n" for item in primitives.values())
    for base, text in sorted(modules.items()):
        header, _, body = text.partition(";")
        ports = port_directions(body)
        order = re.search(r"\((.*?)\)", header, re.S).group(1)
        kind = classify(ports, body)
        falling = bool(re.search(r"\bnot\s*\(\s*int_fwire_clk\s*,\s*delayed_CLK\s*\)", body))
        converted = simulation_module(text)
        for flavour in FLAVOURS:
            name = f"{base}_{flavour}"
            kinds[name] = {"kind": kind, "ports": ports, "falling": falling}
            simulation.append(converted.replace(f"{base}_R", name, 1) + "\n")
            declarations = "".join(f"  {direction} {port};\n" for port, direction in ports.items())
            stubs.append(f"(* blackbox *)\nmodule {name} ({order});\n{declarations}endmodule\n")
    for name in physical_cells():
        if name not in kinds:
            kinds[name] = {"kind": "physical", "ports": {}}
            simulation.append(f"module {name} ();\nendmodule\n")
            stubs.append(f"(* blackbox *)\nmodule {name} ();\nendmodule\n")
    macro_files = []
    for path in MACRO_MODELS:
        if not path.is_file():
            stop(f"no macro model {path}")
        text = path.read_text()
        # icarus can't parse the kit's clock-to-output path, and the simulation has no delays anyway
        copy = folder / path.name
        copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))
        macro_files.append(copy)
        name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        declarations = re.findall(r"\b(input|output)\s+(?:reg|wire|logic)?\s*(\[[^\]]+\])?\s*(\w+)", text)
        if not declarations:
            stop(f"{path}: no ports found")
        kinds[name] = {"kind": "macro", "ports": {port: direction for direction, _, port in declarations}}
        parameters = dict(re.findall(r"\bparameter\s+(\w+)\s*=\s*(\d+)\s*;", text))
        lines = ""
        for direction, width, port in declarations:
            if width:
                bounds = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: parameters.get(match.group(0), match.group(0)), width[1:-1])
                if not re.fullmatch(r"[\d\s:+\-*]+", bounds):
                    stop(f"{path}: can't size port {port} {width}")
                width = "[" + ":".join(str(eval(bound)) for bound in bounds.split(":")) + "]"
            lines += f"  {direction} {width} {port};\n"
        stubs.append(f"(* blackbox *)\nmodule {name} ({', '.join(port for _, _, port in declarations)});\n{lines}endmodule\n")
    model_file = folder / "asap7_cells.v"
    stub_file = folder / "asap7_stubs.v"
    model_file.write_text("".join(simulation))
    stub_file.write_text("".join(stubs))
    return model_file, stub_file, kinds, macro_files


class Netlist:
    # the flat netlist as yosys reads it, each pin as bit numbers

    def __init__(self, netlist, stub_file, kinds, folder, top="keyer"):
        netlist = Path(netlist)
        if not netlist.is_file():
            stop(f"can't read {netlist}")
        folder = Path(folder)
        json_file = folder / "netlist.json"
        script = (
            f"read_verilog -lib {stub_file}; read_verilog {netlist}; "
            f"hierarchy -check -top {top}; flatten; write_json {json_file}"
        )
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            stop(f"yosys can't read {netlist}: {(result.stderr or result.stdout).strip()[-800:]}")
        design = json.loads(json_file.read_text())
        if top not in design["modules"]:
            stop(f"{netlist} has no module {top}")
        module = design["modules"][top]
        self.kinds = kinds
        self.ports = {name: port for name, port in module["ports"].items()}
        self.cells = {}
        self.loads = {}
        self.driver = {}
        unknown = set()
        for name, cell in module["cells"].items():
            kind = kinds.get(cell["type"])
            if kind is None:
                unknown.add(cell["type"])
                continue
            self.cells[name] = cell
            for pin, bits in cell["connections"].items():
                direction = kind["ports"].get(pin)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        if unknown:
            stop(f"no model for {', '.join(sorted(unknown))}")
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, int):
                    self.port_bits.setdefault(bit, []).append((label, port["direction"]))

    def kind(self, cell):
        return self.kinds[self.cells[cell]["type"]]["kind"]

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def port_bit(self, label):
        name, _, index = label.partition("[")
        port = self.ports.get(name)
        if port is None:
            stop(f"no port {name}")
        bits = port["bits"]
        return bits[int(index.rstrip("]"))] if index else bits[0]

    def clock_source(self, cell, pin="CLK"):
        # back through buffers, inverters and clock gates to a port
        bit = self.pin_bit(cell, pin)
        for _ in range(1000):
            if bit is None:
                return None
            for label, direction in self.port_bits.get(bit, []):
                if direction == "input":
                    return label
            if bit not in self.driver:
                return None
            source, _ = self.driver[bit]
            kind = self.kind(source)
            if kind in ("buffer", "inverter"):
                bit = self.pin_bit(source, "A")
            elif kind == "clock_gate":
                bit = self.pin_bit(source, "CLK")
            else:
                return None
        return None


def main_guard(function):
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"{Path(sys.argv[0]).parent.name or 'check'} can't run: {error}")
        sys.exit(2)
