#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out and held against the stitch log."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
STITCH = re.compile(r"Scan chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, (\d+) lock-up latches")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path, top):
    """Ports as {name: (direction, width)} and instances as [(cell, name, {pin: [bits]})]."""
    tokens = TOKEN.findall(open(path).read())
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and identifier(tokens[index + 1]) == top:
            start = index
            break
    if start is None:
        sys.exit(f"module {top} not found in {path}")

    ports = {}
    instances = []
    position = tokens.index(";", start) + 1
    while tokens[position] != "endmodule":
        statement = []
        while tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
        position += 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            rest = statement[1:]
            if rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    ports[identifier(name)] = (keyword, width)
        elif keyword == "assign":
            # A one-bit assign joins two nets, as a buffer would.
            equal = statement.index("=")
            left = expand(statement[1:equal], ports)
            right = expand(statement[equal + 1:], ports)
            if len(left) != 1 or len(right) != 1:
                sys.exit(f"assign statements of more than one bit are not handled: {' '.join(statement)}")
            instances.append(("assign", f"assign_{len(instances)}", {"A": right, "Y": left}))
        elif keyword in ("wire", "supply0", "supply1"):
            pass
        else:
            instances.append((identifier(statement[0]), identifier(statement[1]), parse_pins(statement[2:], ports)))
    return ports, instances


def parse_pins(tokens, ports):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = identifier(tokens[index + 1])
        depth = 0
        index += 2
        expression = []
        while True:
            token = tokens[index]
            if token == "(":
                depth += 1
                if depth == 1:
                    index += 1
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
            index += 1
        pins[pin] = expand(expression, ports)
        index += 1
    return pins


def expand(expression, ports):
    """Bits of a pin expression, most significant first; constants stay as text."""
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        name = identifier(token)
        if index + 1 < len(expression) and expression[index + 1] == "[" and not token.startswith("\\"):
            bits.append(f"{name}[{expression[index + 2]}]")
            index += 4
            continue
        if name in ports and ports[name][1] > 1:
            bits.extend(f"{name}[{bit}]" for bit in reversed(range(ports[name][1])))
        else:
            bits.append(name)
        index += 1
    return bits


def net_of(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def is_flop(cell):
    return cell.startswith("SDFH")


def is_latch(cell):
    return cell.startswith("DLL")


def is_buffer(cell):
    return re.match(r"(BUF|HB|assign$)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def trace(ports, instances):
    loads = defaultdict(list)
    for cell, name, pins in instances:
        for pin, bits in pins.items():
            if len(bits) == 1:
                loads[bits[0]].append((cell, name, pin, pins))
    outputs = {f"scan_out[{bit}]" for bit in range(ports.get("scan_out", ("", 0))[1])}

    def next_stop(net):
        """The one chain element or scan_out behind a net, through buffers and inverters."""
        stops = []
        inversions = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            if current in outputs:
                stops.append(("port", current, None, inversions[current]))
            for cell, name, pin, pins in loads[current]:
                if is_flop(cell) and pin == "SI":
                    stops.append(("flop", name, net_of(pins, "QN"), inversions[current]))
                elif is_latch(cell) and pin == "D":
                    stops.append(("latch", name, net_of(pins, "Q"), inversions[current]))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = net_of(pins, "Y")
                    if output is not None and output not in inversions:
                        inversions[output] = inversions[current] + is_inverter(cell)
                        pending.append(output)
        return stops

    chains = []
    for bit in range(ports.get("scan_in", ("", 0))[1]):
        net = f"scan_in[{bit}]"
        chain = {"scan_in": bit, "scan_out": None, "flops": 0, "latches": 0, "inverters": 0,
                 "members": [], "error": None}
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                chain["error"] = (f"{len(stops)} chain loads on net {net}" +
                                  (": " + ", ".join(stop[1] for stop in stops[:4]) if stops else ""))
                break
            kind, name, output, inversions = stops[0]
            chain["inverters"] += inversions
            if kind == "port":
                chain["scan_out"] = int(re.search(r"\[(\d+)\]", name).group(1))
                break
            if name in chain["members"]:
                chain["error"] = f"loop at {name}"
                break
            chain["members"].append(name)
            chain["flops" if kind == "flop" else "latches"] += 1
            if output is None:
                chain["error"] = f"{name} has no output"
                break
            net = output
        chains.append(chain)
    return chains


def stitch_log(path):
    chains = {}
    for line in open(path, errors="replace"):
        match = STITCH.search(line)
        if match:
            number, scan_in, scan_out, flops, latches = map(int, match.groups())
            chains[number] = {"scan_in": scan_in, "scan_out": scan_out, "flops": flops, "latches": latches}
    return chains


def hold_exceptions(path):
    """Input ports, output ports and leaf pins that the shift SDC's hold false paths leave untimed.

    Every false path or multicycle path in the file must take one of the forms
    handled here, else it is returned as unparsed.
    """
    text = open(path).read()
    variables = dict(re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M))
    inputs, outputs, pins, unparsed = [], [], [], []
    for line in text.splitlines():
        line = line.strip()
        if not re.match(r"set_(false|multicycle)_path", line):
            continue
        match = re.fullmatch(r"set_false_path -hold -(from|to) (?:\$(\w+)|\[get_(ports|pins) \{([^}]*)\}\])", line)
        if not match:
            unparsed.append(line)
            continue
        side, variable, kind, patterns = match.groups()
        if variable:
            if variable not in variables:
                unparsed.append(line)
                continue
            kind, patterns = "ports", variables[variable]
        if kind == "ports":
            names = [re.sub(r"\[\*\]$", "", pattern) for pattern in patterns.split()]
            (inputs if side == "from" else outputs).extend(names)
        elif side == "to":
            pins.extend(patterns.split())
        else:
            unparsed.append(line)
    return inputs, outputs, pins, unparsed


def unobserved_nets(instances, patterns):
    """Nets on the pins that the patterns (instance glob/pin) name, and the count for each pattern."""
    nets = []
    counts = {}
    for pattern in patterns:
        instance_glob, pin = pattern.rsplit("/", 1)
        counts[pattern] = 0
        for _, name, pins in instances:
            if pin in pins and fnmatch.fnmatchcase(name, instance_glob):
                for bit in pins[pin]:
                    if not re.match(r"\d+'", bit):
                        nets.append(bit)
                        counts[pattern] += 1
    return nets, counts


def write_bench(path, top, ports, expected, x_inputs=(), x_nets=()):
    """Chain table and instance of the level for the shift testbench."""
    fields = ("scan_in", "scan_out", "flops", "invert")
    lines = [f"localparam int CHAINS = {len(expected)};",
             f"localparam int MAX_LENGTH = {max(chain['flops'] for chain in expected)};", ""]
    lines += [f"int chain_{field} [CHAINS];" for field in fields]
    lines += ["", "function automatic void load_chain_table();"]
    for number, chain in enumerate(expected):
        lines.append("  " + " ".join(f"chain_{field}[{number}] = {chain[field]};" for field in fields))
    lines += ["endfunction", ""]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            if name == "scan_out":
                connections.append(f".{name} (scan_out)")
            continue
        if name in x_inputs:
            value = f"{{{width}{{1'bx}}}}"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_en":
            value = "1'b1"
        elif re.search(r"(^|_)clk$", name):
            value = "scan_clk"
        elif re.search(r"rst_n$", name):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f".{name} ({value})")
    lines.append(f"localparam int SCAN_WIDTH = {ports['scan_out'][1]};")
    lines.append("logic [SCAN_WIDTH-1:0] scan_in;")
    lines.append("logic [SCAN_WIDTH-1:0] scan_out;")
    lines.append("")
    lines.append(f"{top} u_dut (")
    lines.append(",\n".join("  " + connection for connection in connections))
    lines.append(");")
    if x_nets:
        lines.append("")
        lines.append("// Pins that the shift SDC leaves untimed for hold, held at X while shifting")
        lines.append("initial begin")
        for net in x_nets:
            port_bit = re.fullmatch(r"(\w+)\[(\d+)\]", net)
            if port_bit and port_bit.group(1) in ports:
                lines.append(f"  force u_dut.{net} = 1'bx;")
            else:
                lines.append(f"  force u_dut.\\{net} = 1'bx;")
        lines.append("end")
    open(path, "w").write("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("log")
parser.add_argument("--top", required=True)
parser.add_argument("--bench", required=True, help="include file for the testbench")
parser.add_argument("--sdc", help="shift SDC: the inputs and pins of its hold false paths are held at X")
args = parser.parse_args()

ports, instances = parse_netlist(args.netlist, args.top)
traced = trace(ports, instances)
logged = stitch_log(args.log)
scan_flops = sum(1 for cell, _, _ in instances if is_flop(cell))

failures = 0
if not logged:
    print(f"no stitch lines in {args.log}")
    failures += 1
if sorted(logged) != list(range(len(logged))) or len(logged) != len(traced):
    print(f"the log gives chains {sorted(logged)}, the netlist has {len(traced)} scan_in bits")
    failures += 1

print(f"{'chain':>5}  {'scan_in':>7}  {'log: out flops latches':>22}  {'netlist: out flops latches inv':>30}")
expected = []
for number in range(len(traced)):
    chain = traced[number]
    log = logged.get(number, {"scan_in": None, "scan_out": None, "flops": 0, "latches": 0})
    netlist = (chain["scan_out"], chain["flops"], chain["latches"])
    agree = (chain["error"] is None and log["scan_in"] == chain["scan_in"] and
             netlist == (log["scan_out"], log["flops"], log["latches"]))
    failures += not agree
    note = "agree" if agree else "DIFFER" + (f", {chain['error']}" if chain["error"] else "")
    print(f"{number:>5}  {chain['scan_in']:>7}  {str(log['scan_out']):>8} {log['flops']:>6} {log['latches']:>7}"
          f"  {str(chain['scan_out']):>14} {chain['flops']:>6} {chain['latches']:>7} {chain['inverters']:>3}  {note}")
    # SDFH has only QN, so every flop inverts and a lock-up latch does not.
    expected.append({"scan_in": log["scan_in"] if log["scan_in"] is not None else number,
                     "scan_out": log["scan_out"] if log["scan_out"] is not None else number,
                     "flops": log["flops"],
                     "invert": (log["flops"] + chain["inverters"]) % 2})

chained = sum(chain["flops"] for chain in traced)
print(f"scan flops in the netlist: {scan_flops}, on traced chains: {chained}, in the log: "
      f"{sum(chain['flops'] for chain in logged.values())}")
if chained != scan_flops:
    failures += 1

x_inputs, x_nets = [], []
if args.sdc:
    x_inputs, x_outputs, x_pins, unparsed = hold_exceptions(args.sdc)
    for line in unparsed:
        print(f"shift SDC exception not handled: {line}")
        failures += 1
    for name in x_inputs + x_outputs:
        if name not in ports:
            print(f"shift SDC exception names no port of {args.top}: {name}")
            failures += 1
    x_nets, counts = unobserved_nets(instances, x_pins)
    for pattern, count in counts.items():
        print(f"held at X while shifting: {count} nets on {pattern}")
        if count == 0:
            print(f"shift SDC exception matches no pin: {pattern}")
            failures += 1
    print(f"held at X while shifting: inputs {' '.join(x_inputs) or 'none'}")
    print(f"not observed while shifting (outputs): {' '.join(x_outputs) or 'none'}")

write_bench(args.bench, args.top, ports, expected, set(x_inputs), x_nets)
print("CHAIN TRACE: " + ("PASS" if failures == 0 else f"FAIL, {failures} differences"))
sys.exit(1 if failures else 0)
