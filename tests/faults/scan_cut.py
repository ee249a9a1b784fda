import argparse
import re
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent.parent.parent / "checks"
sys.path.insert(0, str(CHECKS))
sys.path.insert(0, str(CHECKS / "scan_shift"))
import gate_level  # noqa: E402
import run as scan_shift  # noqa: E402


def cut_pin(text, instance, pin):
    match = re.search(rf"(?:^|\s)\\?{re.escape(instance)}\s*\(", text)
    if not match:
        gate_level.stop(f"no instance {instance} in the netlist text")
    end = text.index(";", match.end())
    body = text[match.end():end]
    cut, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}()", body)
    if count != 1:
        gate_level.stop(f"{instance} has {count} connections of {pin}")
    return text[:match.end()] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    folder = Path(args.output).parent
    folder.mkdir(parents=True, exist_ok=True)
    _, stubs, kinds, _ = gate_level.build_models(folder / "models")
    netlist = gate_level.Netlist(args.netlist, stubs, kinds, folder)
    chains, problems = scan_shift.trace(netlist)
    if problems:
        gate_level.stop(f"the clean netlist already has chain faults: {problems[0]}")

    # walk the chain to its middle flop
    bit = netlist.port_bit(f"scan_in[{args.chain}]")
    middle = chains[args.chain]["length"] // 2
    for _ in range(middle + 1):
        kind, flop, _ = scan_shift.follow(netlist, bit)[0]
        bit = netlist.pin_bit(flop, "QN")

    Path(args.output).write_text(cut_pin(Path(args.netlist).read_text(), flop, "SI"))
    print(f"fault: SI of {flop} (flop {middle + 1} of chain {args.chain}) left open")
    return 0


if __name__ == "__main__":
    gate_level.main_guard(main)
