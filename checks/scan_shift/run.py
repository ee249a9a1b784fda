import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import gate_level  # noqa: E402

CHAINS = 16
FABRIC_CHAINS = (14, 15)
PATTERN_LENGTH = 40

# alternating bits, a walking one, a walking zero and pairs, so that no shift by one cycle matches
PATTERN = "1010101010" "0000100000" "1111011111" "1100110010"


def chain_pattern(chain):
    offset = (7 * chain) % PATTERN_LENGTH
    return PATTERN[offset:] + PATTERN[:offset]


def follow(netlist, bit):
    # scan inputs and scan_out ports behind buffers, inverters and lockup latches
    found = []
    stack = [(bit, 0)]
    seen = set()
    while stack:
        bit, inverted = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for label, direction in netlist.port_bits.get(bit, []):
            if direction == "output" and label.startswith("scan_out["):
                found.append(("port", label, inverted))
        for cell, pin in netlist.loads.get(bit, []):
            kind = netlist.kind(cell)
            if kind == "scan_flop" and pin == "SI":
                found.append(("flop", cell, inverted))
            elif kind in ("buffer", "inverter"):
                stack.append((netlist.pin_bit(cell, "Y"), inverted ^ (kind == "inverter")))
            elif kind == "latch" and pin == "D":
                outputs = [port for port, direction in netlist.kinds[netlist.cells[cell]["type"]]["ports"].items() if direction == "output"]
                stack.append((netlist.pin_bit(cell, outputs[0]), inverted ^ (outputs[0] == "QN")))
    return found


def trace(netlist):
    chains = []
    problems = []
    chained = set()
    for index in range(CHAINS):
        bit = netlist.port_bit(f"scan_in[{index}]")
        flops = []
        inverted = 0
        last = f"scan_in[{index}]"
        while True:
            found = follow(netlist, bit)
            if not found:
                problems.append(f"chain {index} is broken after {len(flops)} flops: {last} reaches no scan input and no scan_out")
                break
            if len(found) > 1:
                targets = ", ".join(target for _, target, _ in found[:4])
                problems.append(f"chain {index} forks after {last} into {targets}")
                break
            kind, target, polarity = found[0]
            inverted ^= polarity
            if kind == "port":
                if target != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {target}")
                break
            if target in chained:
                problems.append(f"chain {index} reaches {target} a second time")
                break
            cell_kind = netlist.kinds[netlist.cells[target]["type"]]
            if cell_kind["falling"]:
                problems.append(f"chain {index} holds the falling-edge flop {target}")
                break
            chained.add(target)
            flops.append(target)
            output = [port for port, direction in cell_kind["ports"].items() if direction == "output"][0]
            inverted ^= output == "QN"
            bit = netlist.pin_bit(target, output)
            last = target
        clocks = sorted({netlist.clock_source(flop) or "no clock port" for flop in flops})
        wanted = "fab_clk" if index in FABRIC_CHAINS else "vid_clk"
        if flops and clocks != [wanted]:
            problems.append(f"chain {index} is clocked by {', '.join(clocks)}, wanted {wanted}")
        chains.append({
            "chain": index,
            "clock": wanted,
            "length": len(flops),
            "inverted": inverted,
            "first": flops[0] if flops else "-",
            "last": flops[-1] if flops else "-",
        })
    loose = sorted(cell for cell in netlist.cells if netlist.kind(cell) == "scan_flop" and cell not in chained)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, among them {', '.join(loose[:4])}")
    return chains, problems


def read_report(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) != 6:
            gate_level.stop(f"{path}: can't read the line '{line}'")
        chains.append({
            "chain": int(fields[0]),
            "clock": fields[1],
            "length": int(fields[2]),
            "inverted": int(fields[3]),
            "first": fields[4],
            "last": fields[5],
        })
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        gate_level.stop(f"{path} does not list chains 0 to {CHAINS - 1} in order")
    return chains


def write_report(chains, path):
    lines = ["chain clock length inverted first last"]
    for chain in chains:
        lines.append(f"{chain['chain']} {chain['clock']} {chain['length']} {chain['inverted']} {chain['first']} {chain['last']}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_include(chains, path):
    def table(name, width, values):
        cases = "".join(f"      {index}: {name} = {value};\n" for index, value in enumerate(values))
        return (
            f"function automatic {width} {name}(input integer chain);\n"
            f"  begin\n    case (chain)\n{cases}      default: {name} = 'x;\n    endcase\n  end\n"
            f"endfunction\n\n"
        )

    text = f"localparam integer PATTERN_LENGTH = {PATTERN_LENGTH};\n"
    text += f"localparam integer LONGEST = {max(chain['length'] for chain in chains)};\n\n"
    text += table("chain_length", "integer", [chain["length"] for chain in chains])
    text += table("chain_inverted", "logic", [f"1'b{chain['inverted']}" for chain in chains])
    text += table("chain_fabric", "logic", [f"1'b{int(chain['clock'] == 'fab_clk')}" for chain in chains])
    patterns = "".join(
        f"      {index}: bits = {PATTERN_LENGTH}'b{chain_pattern(index)[::-1]};\n" for index in range(CHAINS)
    )
    text += (
        "function automatic logic chain_pattern(input integer chain, input integer position);\n"
        f"  logic [{PATTERN_LENGTH - 1}:0] bits;\n"
        f"  begin\n    case (chain)\n{patterns}      default: bits = 'x;\n    endcase\n"
        "    chain_pattern = bits[position];\n  end\nendfunction\n"
    )
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", default="build/checks/scan_shift")
    parser.add_argument("--chains", help="chain report to use instead of tracing the netlist")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    models, stubs, kinds, macros = gate_level.build_models(output / "models")

    if args.chains:
        chains = read_report(args.chains)
        print(f"scan_shift: chains from {args.chains}")
    else:
        netlist = gate_level.Netlist(args.netlist, stubs, kinds, output)
        chains, problems = trace(netlist)
        write_report(chains, output / "chains.txt")
        for problem in problems:
            print(f"scan_shift: {problem}")
        if problems:
            print(f"scan_shift FAIL: {len(problems)} faults in the chains of {args.netlist}")
            return 1
        total = sum(chain["length"] for chain in chains)
        print(f"scan_shift: {total} scan flops traced in {CHAINS} chains of {args.netlist}, report in {output / 'chains.txt'}")
    for chain in chains:
        if chain["length"] == 0:
            print(f"scan_shift FAIL: chain {chain['chain']} holds no flop")
            return 1

    write_include(chains, output / "chains.svh")
    testbench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    simulation = output / "scan_shift.vvp"
    compile_command = [
        "iverilog", "-g2012", f"-DLANES={args.lanes}", "-I", str(output), "-s", "scan_shift_tb", "-o", str(simulation),
        str(testbench), str(models), *map(str, macros), args.netlist,
    ]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (output / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(f"scan_shift can't run: iverilog failed, see {output / 'compile.log'}")
        print((result.stdout + result.stderr).strip()[-1500:])
        return 2

    log = output / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", str(simulation)], stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan_shift FAIL: the simulation ran past {args.timeout} s")
        return 2
    text = log.read_text()
    lines = re.findall(r"^chain \d+ .*$", text, re.M)
    verdict = re.findall(r"^scan_shift (PASS|FAIL.*)$", text, re.M)
    for line in lines:
        print(line)
    if result.returncode or len(lines) != CHAINS or len(verdict) != 1:
        print(f"scan_shift can't run: the simulation ended without a verdict on every chain, see {log}")
        return 2
    print(f"scan_shift {verdict[0]}")
    return 0 if verdict[0] == "PASS" else 1


if __name__ == "__main__":
    gate_level.main_guard(main)
