#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^ *assign +(\\\S+ |[\w$\[\]]+) *= *(\\\S+ |[\w$\[\]']+) *;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.S | re.M)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*"
                         r"((?:\\?[\w$]+\s*,\s*)*\\?[\w$]+)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}
TRACE_LIMIT = 1000


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def report_name(text):
    return text.replace("\\", "")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path.read_text()


# PORT DIRECTIONS
def port_directions(text):
    """Output and input ports of every module in text, with the width of each."""
    modules = {}
    for match in MODULE.finditer(text):
        ports = {}
        for declaration in DECLARATION.finditer(match[2]):
            width = 1
            if declaration[2]:
                high, low = (int(bound) for bound in declaration[2].strip("[] ").split(":"))
                width = abs(high - low) + 1
            for name in re.split(r"\s*,\s*", declaration[3]):
                name = net_name(name)
                if name and name not in KEYWORDS:
                    ports[name] = (declaration[1], width)
        modules[match[1]] = ports
    return modules


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.text = read(path, "netlist")
        modules = list(MODULE.finditer(self.text))
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, one was expected")
        self.module = modules[0][1]
        self.ports = port_directions(modules[0][0])[self.module]
        self.masters = {}
        self.pins = {}
        self.pin_spans = {}
        self.drivers = {}
        self.physical = set()
        self.contended = set()
        for match in INSTANCE.finditer(self.text):
            master, name = match[1], net_name(match[2])
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.masters[name] = master
            pins = {}
            spans = {}
            for pin in PIN.finditer(match[3]):
                value = pin[2].strip()
                spans[pin[1]] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin[1]}[{index}]"] = bit
                elif value:
                    pins[pin[1]] = net_name(value)
            self.pins[name] = pins
            self.pin_spans[name] = spans
            outputs = directions.get(master)
            if outputs is None:
                if pins:
                    fail(f"{path}: no model gives the pins of {master} ({name})")
                self.physical.add(master)
                continue
            for pin, net in pins.items():
                if outputs.get(pin.split("[")[0], ("input",))[0] == "output":
                    self.add_driver(net, (name, pin))
        for match in ASSIGN.finditer(self.text):
            self.add_driver(net_name(match[1]), ("assign", net_name(match[2])))
        if not self.masters:
            fail(f"{path}: no instance read")

    def add_driver(self, net, driver):
        if net in self.drivers or (net.split("[")[0] in self.ports and self.ports[net.split("[")[0]][0] == "input"):
            self.contended.add(net)
        self.drivers[net] = driver

    def port_bits(self, port):
        if port not in self.ports:
            fail(f"{self.path}: no port {port}")
        width = self.ports[port][1]
        return [f"{port}[{bit}]" for bit in range(width)] if width > 1 else [port]

    def scan_flops(self):
        return {name for name, master in self.masters.items() if master.startswith("SDF")}

    def trace(self, net):
        """Follows a net back through buffers and inverters to what drives it. Returns the
        kind of source, its name, the pin or port bit, and the inversions on the way."""
        inversions = 0
        for _ in range(TRACE_LIMIT):
            if not net:
                return "open", "", None, inversions
            if re.fullmatch(r"\d*'b[01xz]", net):
                return "constant", net, None, inversions
            if net in self.contended:
                return "contended", net, None, inversions
            driver = self.drivers.get(net)
            if driver is None:
                if net.split("[")[0] in self.ports:
                    return "port", net, None, inversions
                return "undriven", net, None, inversions
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            master = self.masters[name]
            if master.startswith(("BUF", "HB")) and pin == "Y":
                net = self.pins[name].get("A", "")
                continue
            # Repair also uses the clock inverters as data inverters.
            if master.startswith(("INV", "CKINVDC")) and pin == "Y":
                inversions += 1
                net = self.pins[name].get("A", "")
                continue
            if master.startswith("SDF") and pin == "QN":
                return "flop", name, pin, inversions
            return "cell", name, pin, inversions
        fail(f"{self.path}: no end found behind net {net}")

    def clock_root(self, name):
        """The clock port that reaches a flop's clock pin through buffers, inverters and clock
        gates."""
        net = self.pins[name].get("CLK", "")
        for _ in range(TRACE_LIMIT):
            kind, source, pin, _ = self.trace(net)
            if kind == "cell" and self.masters[source].startswith("ICG"):
                net = self.pins[source].get("CLK", "")
                continue
            return source if kind == "port" else f"{kind} {source}"
        fail(f"{self.path}: no clock root of {name}")

    def pin_net(self, name, pin):
        if name not in self.masters:
            fail(f"{self.path}: the chain report names {name}, which the netlist lacks")
        return self.pins[name].get(pin, "")


# CHAIN REPORTS
def carrier_report(path):
    """Chains of the partition's report: chain, position, instance on each line."""
    chains = {}
    for number, line in enumerate(read(path, "chain report").splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: position {position} of chain {chain} out of order")
        members.append(report_name(fields[2]))
    if not chains:
        fail(f"{path}: no chain")
    return {chain: {"clock": None, "members": members} for chain, members in chains.items()}


def top_report(path):
    """Chains of the top's report: a chain line, then one instance a line."""
    chains = {}
    current = None
    for number, line in enumerate(read(path, "chain report").splitlines(), 1):
        head = re.fullmatch(r"chain (\d+) clock (\w+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]", line)
        if head:
            chain = int(head[1])
            if int(head[4]) != chain or int(head[5]) != chain:
                fail(f"{path}:{number}: chain {chain} on other port bits: {line}")
            current = chains[chain] = {"clock": head[2], "length": int(head[3]), "members": []}
        elif line.startswith("  ") and current is not None and line.strip():
            current["members"].append(report_name(line.strip()))
        elif line.strip():
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path}: no chain")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["members"]):
            fail(f"{path}: chain {chain} says length {entry['length']} and lists {len(entry['members'])} flops")
    return chains


# CHAINS IN A NETLIST
def describe(kind, source):
    return {"open": "an open pin", "undriven": f"undriven net {source}",
            "contended": f"net {source} of more than one driver"}.get(kind, f"{kind} {source}")


def follow_chain(netlist, chain, members, in_port, out_port, findings):
    """Inversions of a chain from in_port to out_port, with every link compared with the
    report. A link that differs goes to findings, and the count goes on along the netlist."""
    inversions = len(members)
    previous = ("port", in_port)
    for position, name in enumerate(members):
        kind, source, _, inverted = netlist.trace(netlist.pin_net(name, "SI"))
        inversions += inverted
        if (kind, source) != previous:
            findings.append(f"chain {chain} position {position}: SI of {name} comes from {describe(kind, source)}, "
                            f"the report has {describe(*previous)}")
        previous = ("flop", name)

    kind, gate, pin, inverted = netlist.trace(out_port)
    inversions += inverted
    if kind != "cell" or not netlist.masters[gate].startswith("AND2"):
        findings.append(f"chain {chain}: {out_port} comes from {describe(kind, gate)}, not from an AND2 output gate")
        return inversions
    sources = {}
    for gate_pin in ("A", "B"):
        kind, source, _, inverted = netlist.trace(netlist.pins[gate].get(gate_pin, ""))
        sources[(kind, source)] = inverted
    if ("port", "scan_mode") not in sources:
        findings.append(f"chain {chain}: output gate {gate} is not enabled by scan_mode")
    if previous in sources:
        inversions += sources[previous]
    else:
        findings.append(f"chain {chain}: output gate {gate} takes {', '.join(describe(*source) for source in sources)}, "
                        f"the report ends on {previous[1]}")
    return inversions


def check_clocks(netlist, chain, members, clock, findings):
    roots = {}
    for name in members:
        roots.setdefault(netlist.clock_root(name), []).append(name)
    for root, names in roots.items():
        if root != clock:
            findings.append(f"chain {chain}: {len(names)} flops clocked from {root}, not {clock}, first {names[0]}")


def check_coverage(netlist, chains, findings):
    listed = [name for entry in chains.values() for name in entry["members"]]
    if len(set(listed)) != len(listed):
        findings.append(f"{len(listed) - len(set(listed))} flops stand in the report more than once")
    missing = sorted(netlist.scan_flops() - set(listed))
    if missing:
        findings.append(f"{len(missing)} scan flops of the netlist stand in no chain of the report, first {missing[0]}")


def carrier_chains(report, netlist, findings):
    chains = carrier_report(report)
    ins = netlist.port_bits("scan_in")
    outs = netlist.port_bits("scan_out")
    if sorted(chains) != list(range(len(ins))):
        fail(f"{report}: chains {sorted(chains)} for {len(ins)} scan_in bits")
    table = {}
    for chain, entry in sorted(chains.items()):
        members = entry["members"]
        inversions = follow_chain(netlist, chain, members, ins[chain], outs[chain], findings)
        check_clocks(netlist, chain, members, "clk", findings)
        table[chain] = {"length": len(members), "inversions": inversions, "clock": "clk"}
    check_coverage(netlist, chains, findings)
    return table


def top_chains(report, netlist, carrier_table, findings):
    chains = top_report(report)
    ins = netlist.port_bits("scan_in")
    outs = netlist.port_bits("scan_out")
    carriers = {}
    for name, master in netlist.masters.items():
        if master == "rgm_carrier":
            match = re.fullmatch(r"u_carrier(\d+)", name)
            if not match:
                fail(f"{netlist.path}: partition instance {name} has no carrier number")
            carriers[int(match[1])] = name
    per_carrier = len(carrier_table)
    own = sorted(chains)
    expected = list(range(len(carriers) * per_carrier, len(ins)))
    if own != expected:
        fail(f"{report}: chains {own}, while the partitions take bits 0 to {len(carriers) * per_carrier - 1} "
             f"of {len(ins)}")

    table = {}
    for carrier, name in sorted(carriers.items()):
        kind, clock, _, _ = netlist.trace(netlist.pin_net(name, "clk"))
        clock = clock if kind == "port" else f"{kind} {clock}"
        for inner, entry in carrier_table.items():
            chain = carrier * per_carrier + inner
            kind, source, _, in_inverted = netlist.trace(netlist.pin_net(name, f"scan_in[{inner}]"))
            if (kind, source) != ("port", ins[chain]):
                findings.append(f"chain {chain}: scan_in[{inner}] of {name} comes from {describe(kind, source)}, "
                                f"not {ins[chain]}")
            kind, source, pin, out_inverted = netlist.trace(outs[chain])
            if (kind, source, pin) != ("cell", name, f"scan_out[{inner}]"):
                findings.append(f"chain {chain}: {outs[chain]} comes from {describe(kind, source)} {pin or ''}, "
                                f"not from scan_out[{inner}] of {name}")
            if clock != "clk":
                findings.append(f"chain {chain}: clk of {name} comes from {clock}")
            table[chain] = {"length": entry["length"],
                            "inversions": entry["inversions"] + in_inverted + out_inverted,
                            "clock": "clk"}
    for chain in own:
        members = chains[chain]["members"]
        inversions = follow_chain(netlist, chain, members, ins[chain], outs[chain], findings)
        check_clocks(netlist, chain, members, chains[chain]["clock"], findings)
        table[chain] = {"length": len(members), "inversions": inversions, "clock": chains[chain]["clock"]}
    check_coverage(netlist, chains, findings)
    return table


# OUTPUT
def write_package(path, table, sources):
    chains = len(table)
    lengths = ", ".join(str(table[chain]["length"]) for chain in range(chains))
    inverted = ", ".join(f"1'b{table[chain]['inversions'] % 2}" for chain in range(chains))
    pclk = ", ".join(f"1'b{int(table[chain]['clock'] == 'pclk')}" for chain in range(chains))
    for chain in range(chains):
        if table[chain]["clock"] not in ("clk", "pclk"):
            fail(f"chain {chain} on clock {table[chain]['clock']}, which the bench does not drive")
    text = (f"// Generated by tests/scan_shift/scan_chains.py from {' '.join(sources)}. Do not edit.\n"
            f"package rgm_scan_chains_pkg;\n\n"
            f"  localparam int CHAINS = {chains};\n"
            f"  localparam int LONGEST = {max(entry['length'] for entry in table.values())};\n"
            f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
            f"  localparam bit ON_PCLK [CHAINS] = '{{{pclk}}};\n\n"
            f"endpackage\n")
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text(text)


def write_physical(path, masters):
    """Empty modules for the cells without pins (fill, tap, decap), which the kit's logic models
    leave out."""
    text = "// Generated by tests/scan_shift/scan_chains.py. Do not edit.\n"
    text += "".join(f"module {master};\nendmodule\n" for master in sorted(masters))
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text(text)


# FAULTS
def write_fault(netlist, chains, fault, path):
    """A copy of the netlist with one chain link cut (the SI pin left open) or with the SI nets of
    two flops of a chain exchanged."""
    words = fault.split()
    numbers = [int(word) for word in words[1:] if word.isdigit()]
    if not words or words[0] not in ("cut", "swap") or len(numbers) != len(words) - 1 \
            or len(numbers) != (2 if words[0] == "cut" else 3):
        fail(f"fault '{fault}': give 'cut CHAIN POSITION' or 'swap CHAIN POSITION POSITION'")
    kind, chain, positions = words[0], numbers[0], numbers[1:]
    if chain not in chains:
        fail(f"fault '{fault}': the report has chains {min(chains)} to {max(chains)} only")
    members = chains[chain]["members"]
    if any(position >= len(members) for position in positions):
        fail(f"fault '{fault}': chain {chain} has {len(members)} flops")
    names = [members[position] for position in positions]
    spans = [netlist.pin_spans[name]["SI"] for name in names]
    nets = [netlist.text[start:end] for start, end in spans]
    replacement = [""] if kind == "cut" else [nets[1], nets[0]]
    text = netlist.text
    for (start, end), net in sorted(zip(spans, replacement), reverse=True):
        text = text[:start] + net + text[end:]
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text(text)
    print(f"{path}: {kind} at chain {chain}, {', '.join(names)}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a final netlist against the chain "
                                                 "report and write the shift bench's chain package.")
    parser.add_argument("--carrier-report", required=True)
    parser.add_argument("--carrier-netlist", required=True)
    parser.add_argument("--top-report", help="the top's chain report, for the top level")
    parser.add_argument("--top-netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--package", help="chain package to write")
    parser.add_argument("--physical-cells", help="file of empty modules for the cells without pins to write")
    parser.add_argument("--fault", help="'cut CHAIN POSITION' or 'swap CHAIN POSITION POSITION'")
    parser.add_argument("--fault-netlist", help="where the netlist with the fault goes")
    args = parser.parse_args()
    if bool(args.top_report) != bool(args.top_netlist):
        fail("the top level needs both --top-report and --top-netlist")
    if bool(args.fault) != bool(args.fault_netlist):
        fail("a fault needs both --fault and --fault-netlist")

    directions = {}
    for model in args.models:
        directions.update(port_directions(read(model, "model")))
    carrier = Netlist(args.carrier_netlist, directions)

    # Faults go into the netlist of the level's own chains.
    if args.fault:
        if args.top_netlist:
            write_fault(Netlist(args.top_netlist, {**directions, carrier.module: carrier.ports}),
                        top_report(args.top_report), args.fault, args.fault_netlist)
        else:
            write_fault(carrier, carrier_report(args.carrier_report), args.fault, args.fault_netlist)
        return

    findings = []
    table = carrier_chains(args.carrier_report, carrier, findings)
    sources = [args.carrier_report, args.carrier_netlist]
    physical = set(carrier.physical)
    if args.top_netlist:
        top = Netlist(args.top_netlist, {**directions, carrier.module: carrier.ports})
        table = top_chains(args.top_report, top, table, findings)
        sources = [args.top_report, args.top_netlist] + sources
        physical |= top.physical

    for chain, entry in sorted(table.items()):
        print(f"chain {chain}: {entry['length']} flops on {entry['clock']}, {entry['inversions']} inversions, "
              f"output {'inverted' if entry['inversions'] % 2 else 'not inverted'}")
    for finding in findings:
        print(f"mismatch: {finding}")
    print(f"mismatches with the report: {len(findings)}")
    if args.package:
        write_package(args.package, table, sources)
    if args.physical_cells:
        write_physical(args.physical_cells, physical)


if __name__ == "__main__":
    main()
