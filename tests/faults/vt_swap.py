import argparse
import re
from pathlib import Path

# LVT instances become SLVT, in netlist order, until SLVT holds 40% of the cells
SHARE = 0.40

INSTANCE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|SL|R)(\s+\\?\S+\s*\()", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    matches = [match for match in INSTANCE.finditer(text) if not PHYSICAL.match(match.group(2))]
    slvt = sum(match.group(3) == "SL" for match in matches)
    wanted = int(SHARE * len(matches)) + 1 - slvt
    swapped = 0

    def swap(match):
        nonlocal swapped
        if match.group(3) != "L" or PHYSICAL.match(match.group(2)) or swapped >= wanted:
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(INSTANCE.sub(swap, text))
    print(f"fault: {swapped} of {len(matches)} cells swapped from LVT to SLVT")


if __name__ == "__main__":
    main()
