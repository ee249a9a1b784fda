import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

# the specification's ceiling on SLVT instances
SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# taps, fill and decap are no logic, so they count in no share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always",
    "function", "endfunction", "task", "endtask", "generate", "endgenerate", "genvar", "integer", "real",
}


def stop(text):
    print(f"vt_share can't run: {text}")
    sys.exit(2)


def read_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        stop("the DEF has no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        stop(f"the DEF declares {section.group(1)} components and lists {sum(masters.values())}")
    return masters


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        instances = Counter()
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(1)] += 1
        modules[name] = instances
    if not modules:
        stop("the netlist holds no module")
    children = {child for instances in modules.values() for child in instances if child in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        stop(f"the netlist has {len(tops)} top modules: {', '.join(tops[:4])}")

    def expand(name, depth=0):
        if depth > 50:
            stop(f"module {name} instantiates itself")
        flat = Counter()
        for child, count in modules[name].items():
            if child in modules:
                for leaf, leaf_count in expand(child, depth + 1).items():
                    flat[leaf] += count * leaf_count
            else:
                flat[child] += count
        return flat

    return expand(tops[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def), optionally gzipped")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        stop(f"can't read {path}")
    text = read_text(path)
    kind = path.name.removesuffix(".gz").rsplit(".", 1)[-1]
    if kind == "def":
        masters = def_masters(text)
    elif kind in ("v", "sv"):
        masters = verilog_masters(text)
    else:
        stop(f"{path} is neither a netlist nor a DEF")

    flavours = Counter()
    physical = 0
    macros = Counter()
    for master, count in masters.items():
        match = SUFFIX.search(master)
        if match and PHYSICAL.match(master):
            physical += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            macros[master] += count
    cells = sum(flavours.values())
    if not cells:
        stop(f"no standard cell found in {path}")

    print(f"vt_share {path.name}: {cells} cells, leaving out {physical} taps, fill and decap and {sum(macros.values())} macros ({', '.join(sorted(macros)) or 'none'})")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour] or flavour in ("LVT", "SLVT"):
            limit = f" (limit {SLVT_LIMIT_PCT:.0f}%)" if flavour == "SLVT" else ""
            print(f"  {flavour:<5} {flavours[flavour]:>7}  {100.0 * flavours[flavour] / cells:5.1f}%{limit}")
    share = 100.0 * flavours["SLVT"] / cells
    if share > SLVT_LIMIT_PCT:
        print(f"vt_share FAIL: SLVT {share:.1f}% of cells, over {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print("vt_share PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
