import argparse
import re
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent.parent.parent / "checks"
sys.path.insert(0, str(CHECKS))
import gate_level  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="out_valid")
    args = parser.parse_args()

    folder = Path(args.output).parent
    folder.mkdir(parents=True, exist_ok=True)
    _, stubs, kinds, _ = gate_level.build_models(folder / "models")
    netlist = gate_level.Netlist(args.netlist, stubs, kinds, folder)

    # back from the port through buffers and inverters to its flop
    bit = netlist.port_bit(args.port)
    flop = None
    while bit in netlist.driver:
        cell, _ = netlist.driver[bit]
        kind = netlist.kind(cell)
        if kind in ("flop", "scan_flop"):
            flop = cell
            break
        if kind not in ("buffer", "inverter"):
            break
        bit = netlist.pin_bit(cell, "A")
    if flop is None:
        gate_level.stop(f"{args.port} does not come from a flop through buffers")

    # the flop's D takes its own QN, so it keeps toggling its power-up X and no reset reaches it
    text = Path(args.netlist).read_text()
    match = re.search(rf"(?:^|\s)\\?{re.escape(flop)}\s*\(", text)
    if not match:
        gate_level.stop(f"no instance {flop} in the netlist text")
    end = text.index(";", match.end())
    body = text[match.end():end]
    output = re.search(r"\.QN\s*\(([^()]*)\)", body)
    if not output:
        gate_level.stop(f"{flop} has no QN connection")
    body, count = re.subn(r"\.D\s*\([^()]*\)", lambda _: f".D({output.group(1)})", body)
    if count != 1:
        gate_level.stop(f"{flop} has {count} connections of D")
    Path(args.output).write_text(text[:match.end()] + body + text[end:])
    print(f"fault: {flop}, the flop of {args.port}, loads its own QN and loses its reset")
    return 0


if __name__ == "__main__":
    gate_level.main_guard(main)
