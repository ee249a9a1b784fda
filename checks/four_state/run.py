import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import gate_level  # noqa: E402

OUTPUTS = 7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", default="build/checks/four_state")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        gate_level.stop(f"can't read {args.netlist}")
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    models, _, _, macros = gate_level.build_models(output / "models")

    testbench = Path(__file__).resolve().parent / "four_state_tb.sv"
    simulation = output / "four_state.vvp"
    compile_command = [
        "iverilog", "-g2012", f"-DLANES={args.lanes}", "-s", "four_state_tb", "-o", str(simulation),
        str(testbench), str(models), *map(str, macros), args.netlist,
    ]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (output / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(f"four_state can't run: iverilog failed, see {output / 'compile.log'}")
        print((result.stdout + result.stderr).strip()[-1500:])
        return 2

    log = output / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", str(simulation)], stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"four_state FAIL: the simulation ran past {args.timeout} s")
        return 2
    text = log.read_text()
    lines = re.findall(r"^(?:checking from|read 0x|output |unknown before).*$", text, re.M)
    verdict = re.findall(r"^four_state (PASS|FAIL.*)$", text, re.M)
    for line in lines:
        print(line)
    outputs = [line for line in lines if line.startswith("output ")]
    if result.returncode or len(outputs) != OUTPUTS or len(verdict) != 1:
        print(f"four_state can't run: the simulation ended without a verdict on every output, see {log}")
        return 2
    print(f"four_state {verdict[0]}")
    return 0 if verdict[0] == "PASS" else 1


if __name__ == "__main__":
    gate_level.main_guard(main)
