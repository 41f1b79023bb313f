#!/usr/bin/env python3
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;')
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "three_state_enable", "three_state_disable"}
LATE_CHECKS = ("setup_", "recovery_")
EARLY_CHECKS = ("hold_", "removal_")


def read_ports(path, top):
    ports = {}
    in_module = False
    with open(path) as stream:
        for line in stream:
            if not in_module:
                in_module = re.match(rf"^\s*module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise SystemExit(f"{path}: no ports of module {top}")
    return ports


def read_liberty(path, cell_name):
    pins = {}
    stack = []
    pin = None
    timing = None
    found_cell = False
    with open(path) as stream:
        for line in stream:
            line = re.sub(r"/\*.*?\*/", "", line)
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "cell":
                    found_cell = name == cell_name
                elif kind == "pin" and found_cell:
                    pin = pins.setdefault(name, {"direction": None, "clock": False, "timing": []})
                elif kind == "timing" and pin is not None:
                    timing = {"related_pin": None, "timing_type": "combinational"}
                    pin["timing"].append(timing)
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            for _ in range(line.count("}")):
                kind = stack.pop() if stack else None
                if kind == "timing":
                    timing = None
                elif kind == "pin":
                    pin = None
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            key, value = match.groups()
            if timing is not None and key in ("related_pin", "timing_type"):
                timing[key] = value.strip()
            elif pin is not None and timing is None and key == "direction":
                pin["direction"] = value.strip()
            elif pin is not None and timing is None and key == "clock":
                pin["clock"] = value.strip() == "true"
    if not pins:
        raise SystemExit(f"{path}: no pins of cell {cell_name}")
    return pins


# Only * is a wildcard, since bus bits are written with brackets.
def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--no-arcs", nargs="*", default=[], metavar="PORT",
                        help="ports that are held constant or read by nothing in the modelled mode")
    parser.add_argument("--late-only", nargs="*", default=[], metavar="PORT",
                        help="inputs whose early check is cut by an exception, such as a reset")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    failed = False
    for path in args.liberty:
        pins = read_liberty(path, args.top)
        faults = []
        arcs = 0
        for name in sorted(set(ports) - set(pins)):
            faults.append(f"{name}: port of the netlist, not in the model")
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{name}: pin of the model, not a port of the netlist")
        clocks = {name for name, pin in pins.items() if pin["clock"]}
        for name in sorted(set(ports) & set(pins)):
            pin = pins[name]
            if pin["direction"] != ports[name]:
                faults.append(f"{name}: direction {pin['direction']}, in the netlist {ports[name]}")
            if name in clocks or matches(name, args.no_arcs):
                continue
            types = [timing["timing_type"] for timing in pin["timing"] if timing["related_pin"] in clocks]
            arcs += len(types)
            if ports[name] == "output" and not any(kind in DELAY_TYPES for kind in types):
                faults.append(f"{name}: no delay arc from a clock")
            if ports[name] == "input":
                if not any(kind.startswith(LATE_CHECKS) for kind in types):
                    faults.append(f"{name}: no setup or recovery check against a clock")
                if not matches(name, args.late_only) and not any(kind.startswith(EARLY_CHECKS) for kind in types):
                    faults.append(f"{name}: no hold or removal check against a clock")
        for fault in faults:
            print(f"FAIL {path}: {fault}")
        print(f"{path}: {len(pins)} pins, {len(clocks)} clocks, {arcs} arcs from clocks, {len(faults)} faults")
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
