#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_count import classify, instances  # noqa: E402

# Every instantiation of a kit cell, counted straight from the text to catch one that the
# instance parser missed.
KIT_INSTANCE = re.compile(r"\b\w+_ASAP7_75t_(?:L|R|SL|SRAM)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")


def shares(path):
    by_vt = collections.Counter()
    macros = collections.Counter()
    kit_cells = 0
    for master in instances(path):
        kind, vt = classify(master)
        if kind == "macro":
            macros[master] += 1
            continue
        kit_cells += 1
        if kind != "physical":
            by_vt[vt] += 1

    text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    text = "\n".join(line.split("//")[0] for line in text.splitlines())
    found = len(KIT_INSTANCE.findall(text))
    if found != kit_cells:
        sys.exit(f"slvt: FAIL {path}: {found} kit cell instances in the text, {kit_cells} parsed")
    return by_vt, macros


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed a share of a netlist's standard cells.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        if not pathlib.Path(path).is_file():
            print(f"slvt: FAIL {path} is missing")
            failed = True
            continue
        by_vt, macros = shares(path)
        cells = sum(by_vt.values())
        if cells == 0:
            print(f"slvt: FAIL {path} has no standard cell")
            failed = True
            continue

        print(f"{path}: {cells} standard cells")
        for vt in ("LVT", "RVT", "SLVT", "SRAM"):
            print(f"  {vt:<5} {by_vt[vt]:>8}  {100.0 * by_vt[vt] / cells:5.1f}%")
        excluded = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
        print(f"  excluded: {excluded or 'none'}")

        slvt_pct = 100.0 * by_vt["SLVT"] / cells
        verdict = "PASS" if slvt_pct <= args.max_pct else "FAIL"
        print(f"slvt: {verdict} {path} SLVT {slvt_pct:.1f}% (limit {args.max_pct:g}%)")
        failed |= verdict == "FAIL"

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
