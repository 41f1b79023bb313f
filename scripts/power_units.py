#!/usr/bin/env python3
"""Power of a sign-off run by group and by design unit."""

import argparse
import csv
import json
import re
import sys

GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]

MACROS = {"fakeregfile_128x64", "fakeram_256x128"}

# UNITS
# The first level of an instance name gives the unit. The SRAMs of a unit are counted apart from
# its logic, and the partitions of the top have no figure of their own in the instance list.
PARTITION_UNITS = [
    ("u_write_front", "write front end"),
    ("u_grid_banks", "grid banks"),
    ("u_read_control", "read control"),
    ("u_corner_turn", "corner turn"),
    ("u_weight_store", "weight store"),
    ("g_lane", "mixing lanes"),
    ("u_out_format", "output formatter"),
]

TOP_UNITS = [
    ("u_apb_regs", "APB registers"),
    ("u_config_core", "configuration"),
    ("u_input_dist", "input distribution"),
    ("u_weight_dist", "weight distribution"),
    ("u_merger", "merger"),
]

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|u_carrier\d+_clock_delay)")
FLOP = re.compile(r"^(DFF|SDF)")
GROUPS_SHOWN = 15


def register_group(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of(instance, cell, units):
    head = re.split(r"[./]", instance, maxsplit=1)[0]
    for prefix, name in units:
        if head == prefix or head.startswith(prefix + "["):
            if cell in MACROS:
                return name + ", SRAMs"
            return name
    if CLOCK_TREE.match(instance):
        return "clock tree of the level"
    return "level's own cells (ports, buffers, fill and taps)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/rgm_carrier")
    arguments = parser.parse_args()

    with open(f"{arguments.run}/report.json") as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        sys.exit(f"power_units: {arguments.run}/report.json has no {', '.join(missing)}")
    units = TOP_UNITS if report.get("top") == "llobregat_rgm" else PARTITION_UNITS

    sums = {}
    counts = {}
    flop_sums = {}
    flop_counts = {}
    total = 0.0
    rows = 0
    with open(f"{arguments.run}/power/instances.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"power_units: unreadable line {reader.line_num} of instances.tsv: {row}")
            unit = unit_of(row["instance"], row["cell"], units)
            sums[unit] = sums.get(unit, 0.0) + watts * 1000
            counts[unit] = counts.get(unit, 0) + 1
            total += watts * 1000
            rows += 1
            if FLOP.match(row["cell"]):
                group = register_group(row["instance"])
                flop_sums[group] = flop_sums.get(group, 0.0) + watts * 1000
                flop_counts[group] = flop_counts.get(group, 0) + 1
    if rows == 0:
        sys.exit("power_units: instances.tsv lists no instance")

    print(f"{report.get('name')}: {report.get('verdict')}")
    print("group                     mW")
    for name in GROUPS:
        print(f"{name:24} {figures[name]:9.2f}")
    print()
    print("unit                                                 cells        mW")
    for unit in sorted(sums, key=lambda key: -sums[key]):
        print(f"{unit:50} {counts[unit]:7d} {sums[unit]:9.2f}")
    print(f"{'sum of the instances':50} {rows:7d} {total:9.2f}")
    # The rest is what the power check adds beyond the instances: the SRAMs' access estimates of
    # the specification, and at the top the partitions' own runs.
    print(f"{'power_mw less the sum of the instances':50} {'':7} {figures['power_mw'] - total:9.2f}")
    print()
    print(f"register group (flops alone, the {GROUPS_SHOWN} largest)          flops        mW")
    for group in sorted(flop_sums, key=lambda key: -flop_sums[key])[:GROUPS_SHOWN]:
        print(f"{group:50} {flop_counts[group]:7d} {flop_sums[group]:9.2f}")


if __name__ == "__main__":
    main()
