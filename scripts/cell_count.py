#!/usr/bin/env python3
import argparse
import collections
import re
import sys

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\(|$)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def instances(path):
    """Yield the master of every instance in the netlist."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0]
        match = CELL.match(line)
        if match and match[1] not in KEYWORDS:
            yield match[1]


def classify(master):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL|SRAM)", master)
    if not match:
        return "macro", None
    base = match[1]
    if re.match(r"(S?DFF|ASYNC_DFF|DHL|DLL|ICG|SDF)", base):
        kind = "sequential"
    elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
        kind = "physical"
    elif re.match(r"(BUF|HB\d|CKINV|INV)", base):
        kind = "buffer"
    else:
        kind = "logic"
    return kind, VT_SUFFIX[match[2]]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat ASAP7 netlist by threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=None,
                        help="fail when SLVT cells exceed this share of the standard cells")
    args = parser.parse_args()

    masters = collections.Counter(instances(args.netlist))
    if not masters:
        sys.exit(f"{args.netlist}: no cell instance found")

    by_vt = collections.Counter()
    by_kind = collections.Counter()
    macros = collections.Counter()
    for master, count in masters.items():
        kind, vt = classify(master)
        if kind == "macro":
            macros[master] += count
            continue
        by_kind[kind] += count
        if kind != "physical":
            by_vt[vt] += count

    cells = sum(by_vt.values())
    slvt_pct = 100.0 * by_vt["SLVT"] / cells if cells else 0.0
    print(f"netlist            {args.netlist}")
    print(f"standard cells     {cells}")
    for kind in ("sequential", "buffer", "logic", "physical"):
        print(f"  {kind:<16} {by_kind[kind]}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        share = 100.0 * by_vt[vt] / cells if cells else 0.0
        print(f"  {vt:<16} {by_vt[vt]:>8}  {share:5.1f}%")
    print(f"macros             {sum(macros.values())}")
    for master, count in sorted(macros.items()):
        print(f"  {master:<24} {count}")
    print(f"slvt_pct           {slvt_pct:.1f}")

    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        print(f"FAIL: SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
