#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

RAILS = ("VDD", "VSS")


def rail_drop(path):
    """Worst static drop of one rail's voltage report, in volts, and the supply it is taken from."""
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or "Voltage" not in rows[0]:
        sys.exit(f"ir: FAIL {path} has no voltage column")
    try:
        volts = [float(row["Voltage"]) for row in rows]
    except ValueError as error:
        sys.exit(f"ir: FAIL {path}: {error}")
    return min(volts), max(volts)


def main():
    parser = argparse.ArgumentParser(description="Sum the static drop of each rail over the levels against the whole limit.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, one per level")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    supply = None
    totals = {rail: 0.0 for rail in RAILS}
    for run in args.runs:
        for rail in RAILS:
            path = pathlib.Path(run) / "ir" / f"{rail}.voltage.csv"
            if not path.is_file():
                sys.exit(f"ir: FAIL {path} is missing")
            low, high = rail_drop(path)
            if rail == "VDD":
                supply = high
                drop = high - low
            else:
                drop = high
            if supply is None or supply <= 0:
                sys.exit(f"ir: FAIL no supply voltage read before {path}")
            share = 100.0 * drop / supply
            totals[rail] += share
            print(f"ir: {run} {rail} {1000 * drop:.2f} mV, {share:.3f}% of {supply:.3f} V")

    failed = False
    for rail, total in totals.items():
        state = "within" if total <= args.limit_pct else "OVER"
        print(f"ir: {rail} sum over the levels {total:.3f}%, {state} {args.limit_pct}%")
        failed |= total > args.limit_pct
    if failed:
        sys.exit("ir: FAIL")
    print("ir: PASS")


if __name__ == "__main__":
    main()
