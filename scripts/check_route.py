#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

# The flow times the functional mode. Its corners stand for sign-off's.
ITEMS = {
    ("slow", "setup"): "setup/func/SS",
    ("slow", "hold"): "hold/func/SS",
    ("fast", "setup"): "setup/func/FF",
    ("fast", "hold"): "hold/func/FF",
}
FIGURE = re.compile(r"^(slow|fast)\s+(\w+)\s+(-?[\d.]+|nan|-?inf)\s*$")


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check, item=None):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or item is None or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return key
    return None


def figures(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = FIGURE.match(line)
        if match:
            corner, name, value = match.groups()
            found[(corner, name)] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on negative slack or router violations that the open items don't list.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="stage report with 'corner name value' lines")
    parser.add_argument("--violations", required=True, help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    for path in (args.figures, args.violations, args.pending):
        if not pathlib.Path(path).is_file():
            sys.exit(f"route: FAIL {args.level}: {path} is missing")
    keys = pending_keys(args.pending)
    values = figures(args.figures)
    unlisted = []

    for (corner, kind), item in ITEMS.items():
        name = f"{kind}_wns_ps"
        if (corner, name) not in values:
            sys.exit(f"route: FAIL {args.level}: no {corner} {name} in {args.figures}")
        value = values[(corner, name)]
        if value != value:
            sys.exit(f"route: FAIL {args.level}: {corner} {name} is not a number")
        key = listed(keys, args.level, "slack", item) if value < 0 else None
        state = "met" if value >= 0 else (f"open ({key})" if key else "NOT LISTED")
        print(f"route: {args.level} {corner} {kind} WNS {value:.1f} ps: {state}")
        if value < 0 and not key:
            unlisted.append(f"{item} at {value:.1f} ps")

    report = pathlib.Path(args.violations).read_text()
    count = len(re.findall(r"^violation type:", report, flags=re.M))
    if report.strip() and count == 0:
        sys.exit(f"route: FAIL {args.level}: {args.violations} is not empty but holds no violation lines")
    key = listed(keys, args.level, "routing") if count else None
    state = "none" if count == 0 else (f"open ({key})" if key else "NOT LISTED")
    print(f"route: {args.level} router violations {count}: {state}")
    if count and not key:
        unlisted.append(f"{count} router violations")

    if unlisted:
        sys.exit(f"route: FAIL {args.level}: not in {args.pending}: " + ", ".join(unlisted))
    print(f"route: PASS {args.level}")


if __name__ == "__main__":
    main()
