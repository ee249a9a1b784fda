"""Replace the named nets of a SPEF by their entries in another SPEF, for a fault's changed nets."""

import argparse
import re
import sys

UNIT_SCALE = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15,
              "F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6,
              "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
MAPPED = re.compile(r"\*(\d+)")


class Spef:
    def __init__(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        self.header = []
        self.name_map = {}
        self.nets = []
        self.units = {}
        self.divider = "/"
        position = 0
        while position < len(lines) and not lines[position].startswith("*D_NET"):
            line = lines[position]
            self.header.append(line)
            fields = line.split()
            if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                self.units[fields[0]] = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif fields and fields[0] == "*DIVIDER":
                self.divider = fields[1]
            elif fields and MAPPED.fullmatch(fields[0]) and len(fields) == 2:
                self.name_map[fields[0]] = fields[1]
            position += 1
        block = None
        for line in lines[position:]:
            if line.startswith("*D_NET"):
                block = [line]
            elif block is not None:
                block.append(line)
                if line.strip() == "*END":
                    self.nets.append(block)
                    block = None
        if block is not None:
            sys.exit(f"spef_merge: {path} ends inside a net")
        for key in ("*C_UNIT", "*R_UNIT"):
            if key not in self.units:
                sys.exit(f"spef_merge: {path} has no {key}")

    def unmap(self, token):
        return MAPPED.sub(lambda match: self.name_map.get(match.group(0), match.group(0)), token)

    def net_name(self, block):
        return unescape(self.unmap(block[0].split()[1]))


def unescape(name):
    return name.replace("\\", "")


def rescale(block, source, target):
    """a block of source with its names written out and its values in target's units"""
    cap = source.units["*C_UNIT"] / target.units["*C_UNIT"]
    res = source.units["*R_UNIT"] / target.units["*R_UNIT"]
    section = None
    out = []
    for line in block:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            out.append(f"*D_NET {source.unmap(fields[1])} {float(fields[2]) * cap:.6g}")
            continue
        if fields[0].startswith("*") and not MAPPED.match(fields[0]):
            section = fields[0]
            out.append(source.unmap(line))
            continue
        if section == "*CAP":
            fields[-1] = f"{float(fields[-1]) * cap:.6g}"
        elif section == "*RES":
            fields[-1] = f"{float(fields[-1]) * res:.6g}"
        out.append(" ".join(source.unmap(field) for field in fields))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("replacement")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = Spef(args.base)
    replacement = Spef(args.replacement)
    if base.divider != replacement.divider:
        sys.exit(f"spef_merge: dividers differ ({base.divider} and {replacement.divider})")
    wanted = {unescape(net) for net in args.nets}

    kept = [block for block in base.nets if base.net_name(block) not in wanted]
    removed = len(base.nets) - len(kept)
    added = [block for block in replacement.nets if replacement.net_name(block) in wanted]
    missing = wanted - {replacement.net_name(block) for block in added}
    if missing:
        sys.exit(f"spef_merge: {args.replacement} has no net {', '.join(sorted(missing))}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(base.header) + "\n")
        for block in kept:
            handle.write("\n".join(block) + "\n")
        for block in added:
            handle.write("\n".join(rescale(block, replacement, base)) + "\n")
    print(f"fault: {len(added)} nets from {args.replacement}, {removed} of them replaced in {args.base}")


if __name__ == "__main__":
    main()
