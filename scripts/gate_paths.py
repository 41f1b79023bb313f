#!/usr/bin/env python3
"""Worst setup and hold slack of a sign-off run by path group: the clock-gate enables, the bank
reads and the SRAM inputs."""

import argparse
import re
import sys

# GROUPS
# Each group is matched on the endpoint, and on the startpoint where one is given.
GROUPS = [
    ("bank write gate enables", r"u_bank\[\d+\]\.u_write_gate\.u_icg/ENA$", None),
    ("bank read gate enables", r"u_bank\[\d+\]\.u_read_gate\.u_icg/ENA$", None),
    ("table gate enables", r"u_table\d\.u_clock_gate\.u_icg/ENA$", None),
    ("read data gate enables", r"u_data_gate\.u_icg/ENA$", None),
    ("rotator gate enables", r"u_corner_turn\..*rotat.*u_icg/ENA$", None),
    ("operand gate enables", r"u_corner_turn\..*operand.*u_icg/ENA$", None),
    ("lane weight gate enables", r"u_lane\..*entry.*u_icg/ENA$", None),
    ("lane busy gate enables", r"u_lane\.u_clock_gate\.u_icg/ENA$", None),
    ("bank reads (SRAM output to read register)", r"u_grid_banks\.bank_data", r"u_bank\[\d+\]\.u_ram/rdata_out"),
    ("table reads (SRAM output to entry register)", r"u_weight_store\.entry", r"u_table\d\.u_ram/rd_out"),
    ("SRAM inputs of the banks", r"u_bank\[\d+\]\.u_ram/(?!.*clk)", None),
    ("SRAM inputs of the tables", r"u_table\d\.u_ram/(?!.*clk)", None),
]


def worst(path, check):
    found = {}
    lines = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != check:
                continue
            if len(fields) < 7:
                sys.exit(f"gate_paths: unreadable line in {path}: {line.strip()}")
            lines += 1
            slack = float(fields[4])
            end = fields[5].replace("\\", "")
            start = fields[6].replace("\\", "")
            for name, end_pattern, start_pattern in GROUPS:
                if not re.search(end_pattern, end):
                    continue
                if start_pattern and not re.search(start_pattern, start):
                    continue
                count, best = found.get(name, (0, None))
                if best is None or slack < best[0]:
                    best = (slack, end, start)
                found[name] = (count + 1, best)
    if lines == 0:
        sys.exit(f"gate_paths: {path} holds no {check} slack")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/rgm_carrier")
    parser.add_argument("--expect-gates", action="store_true",
                        help="fail when a group of gate enables has no endpoint")
    arguments = parser.parse_args()
    missing = []

    for corner, check in (("SS", "setup"), ("FF", "hold")):
        found = worst(f"{arguments.run}/timing/func/{corner}/sta.tsv", check)
        print(f"{check} at {corner}, func")
        for name, _, _ in GROUPS:
            if name not in found:
                print(f"  {name:46} none")
                if name.endswith("gate enables"):
                    missing.append(f"{name} ({check})")
                continue
            count, (slack, end, start) = found[name]
            print(f"  {name:46} {count:5d} endpoints, worst {1000 * slack:7.1f} ps: {start} to {end}")
    if arguments.expect_gates and missing:
        sys.exit(f"gate_paths: no endpoint in {', '.join(missing)}")


if __name__ == "__main__":
    main()
