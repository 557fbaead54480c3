#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out and held against the stitch log."""
import argparse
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


def trace(ports, instances, partitions=None):
    """Chains from every scan_in bit. A chain that enters a partition's scan_in pin carries
    on from its scan_out pin, with the length and inversion of the partition's own chain."""
    partitions = partitions or {}
    loads = defaultdict(list)
    for cell, name, pins in instances:
        for pin, bits in pins.items():
            if len(bits) == 1:
                loads[bits[0]].append((cell, name, pin, pins))
            elif cell in partitions and pin == "scan_in":
                for position, bit in enumerate(bits):
                    loads[bit].append((cell, name, f"scan_in[{len(bits) - 1 - position}]", pins))
    outputs = {f"scan_out[{bit}]" for bit in range(ports.get("scan_out", ("", 0))[1])}

    def partition_exit(cell, pins, in_bit):
        inner = partitions[cell]["chains"].get(in_bit)
        bits = pins.get("scan_out", [])
        if inner is None or inner["error"] or inner["scan_out"] is None or len(bits) <= inner["scan_out"]:
            return inner, None
        return inner, bits[len(bits) - 1 - inner["scan_out"]]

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
                elif cell in partitions and pin.startswith("scan_in["):
                    in_bit = int(pin[8:-1])
                    inner, output = partition_exit(cell, pins, in_bit)
                    stops.append(("partition", (name, in_bit, inner), output, inversions[current]))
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
                 "members": [], "segments": [], "error": None}
        members = set()
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                chain["error"] = (f"{len(stops)} chain loads on net {net}" +
                                  (": " + ", ".join(stop_name(stop) for stop in stops[:4]) if stops else ""))
                break
            kind, name, output, inversions = stops[0]
            chain["inverters"] += inversions
            if kind == "port":
                chain["scan_out"] = int(re.search(r"\[(\d+)\]", name).group(1))
                break
            if kind == "partition":
                instance, in_bit, inner = name
                name = f"{instance}/scan_in[{in_bit}]"
            if name in members:
                chain["error"] = f"loop at {name}"
                break
            chain["members"].append(name)
            members.add(name)
            if kind == "partition":
                chain["segments"].append({"instance": instance, "chain": in_bit})
                if inner is None or inner["error"]:
                    chain["error"] = f"no chain of its own behind {name}"
                    break
                chain["flops"] += inner["flops"]
                chain["latches"] += inner["latches"]
                chain["inverters"] += inner["inverters"]
            else:
                if not chain["segments"] or "instance" in chain["segments"][-1]:
                    chain["segments"].append({"flops": 0, "latches": 0})
                chain["segments"][-1]["flops" if kind == "flop" else "latches"] += 1
                chain["flops" if kind == "flop" else "latches"] += 1
            if output is None:
                chain["error"] = f"{name} has no output"
                break
            net = output
        chains.append(chain)
    return chains


def stop_name(stop):
    kind, name = stop[:2]
    return f"{name[0]}/scan_in[{name[1]}]" if kind == "partition" else name


def stitch_log(path):
    chains = {}
    for line in open(path, errors="replace"):
        match = STITCH.search(line)
        if match:
            number, scan_in, scan_out, flops, latches = map(int, match.groups())
            chains[number] = {"scan_in": scan_in, "scan_out": scan_out, "flops": flops, "latches": latches}
    return chains


def hold_exceptions(path):
    """Ports, pins and cell groups that the shift SDC's hold false paths leave untimed.

    Every false path or multicycle path in the file must take one of the forms
    handled here, else it is returned as unparsed.
    """
    text = open(path).read()
    variables = dict(re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M))
    found = {"inputs": [], "outputs": [], "pins": [], "through": [], "cells": [], "unparsed": []}
    for line in text.splitlines():
        line = line.strip()
        if not re.match(r"set_(false|multicycle)_path", line):
            continue
        cells = re.fullmatch(r"set_false_path -hold -from \[get_cells \{([^}]*)\}\] -to \[get_cells \{([^}]*)\}\]",
                             line)
        if cells:
            found["cells"].append((cells.group(1).split(), cells.group(2).split()))
            continue
        through = re.fullmatch(r"set_false_path -hold -through \[get_pins \{([^}]*)\}\]", line)
        if through:
            found["through"].extend(through.group(1).split())
            continue
        match = re.fullmatch(r"set_false_path -hold -(from|to) (?:\$(\w+)|\[get_(ports|pins) \{([^}]*)\}\])", line)
        if not match:
            found["unparsed"].append(line)
            continue
        side, variable, kind, patterns = match.groups()
        if variable:
            if variable not in variables:
                found["unparsed"].append(line)
                continue
            kind, patterns = "ports", variables[variable]
        if kind == "ports":
            names = [re.sub(r"\[\*\]$", "", pattern) for pattern in patterns.split()]
            found["inputs" if side == "from" else "outputs"].extend(names)
        elif side == "to":
            found["pins"].extend(patterns.split())
        else:
            found["unparsed"].append(line)
    return found


def sdc_match(pattern, name):
    """SDC object pattern: * and ? are wildcards, brackets are bus bits."""
    wildcard = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(wildcard, name) is not None


def matching_ports(ports, patterns):
    """Port names for each pattern, in the order given."""
    return {pattern: [name for name in sorted(ports) if sdc_match(pattern, name)]
            if re.search(r"[*?]", pattern) else [pattern] if pattern in ports else []
            for pattern in patterns}


def unobserved_nets(instances, patterns):
    """Nets on the pins that the patterns (instance glob/pin) name, and the count for each pattern.

    A bus pin matches by its name or bit by bit (cfg_addr[3]).
    """
    nets = []
    counts = {}
    for pattern in patterns:
        instance_glob, pin_glob = pattern.rsplit("/", 1)
        counts[pattern] = 0
        for _, name, pins in instances:
            if not sdc_match(instance_glob, name):
                continue
            for pin, bits in pins.items():
                whole = sdc_match(pin_glob, pin)
                for position, bit in enumerate(bits):
                    if not (whole or (len(bits) > 1 and sdc_match(pin_glob, f"{pin}[{len(bits) - 1 - position}]"))):
                        continue
                    if not re.match(r"\d+'", bit):
                        nets.append(bit)
                        counts[pattern] += 1
    return nets, counts


def is_register(cell, pins):
    return "D" in pins and "CLK" in pins and not cell.startswith("ICG")


def held_registers(instances, groups):
    """For each -from/-to cell pair: the cells matched on each side, the registers of
    the -to side whose D pin is held, and the patterns that match no cell."""
    results = []
    for from_patterns, to_patterns in groups:
        sides = []
        empty = []
        for patterns in (from_patterns, to_patterns):
            matched = set()
            for pattern in patterns:
                names = {name for _, name, _ in instances if sdc_match(pattern, name)}
                if not names:
                    empty.append(pattern)
                matched |= names
            sides.append(matched)
        registers = [name for cell, name, pins in instances if name in sides[1] and is_register(cell, pins)]
        results.append({"from": from_patterns, "to": to_patterns, "sources": sides[0], "sinks": sides[1],
                        "registers": registers, "empty": empty})
    return results


def write_held_netlist(source, target, registers):
    """Copy of the netlist with the D pin of every held register tied to X.

    Forcing the pin from the testbench would not do, because Icarus merges a
    port with the net on it and the force would reach every load of that net.
    """
    text = open(source).read()
    held = set(registers)
    pieces = []
    done = 0
    position = 0
    for match in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if identifier(match.group(1)) not in held:
            continue
        end = text.index(";", match.end())
        statement, count = re.subn(r"\.D\(\s*(?:\\\S+\s*|[^()\\]*)\)", ".D(1'bx)", text[match.end():end])
        pieces += [text[position:match.end()], statement]
        position = end
        done += count
    pieces.append(text[position:])
    open(target, "w").write("".join(pieces))
    return done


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


def compare_level(ports, instances, traced, logged, log_path):
    """Traced chains against the stitch log, chain by chain, and the testbench's chain table."""
    failures = 0
    if not logged:
        print(f"no stitch lines in {log_path}")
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
              f"  {str(chain['scan_out']):>14} {chain['flops']:>6} {chain['latches']:>7} {chain['inverters']:>3}"
              f"  {note}")
        # SDFH has only QN, so every flop inverts and a lock-up latch does not.
        expected.append({"scan_in": log["scan_in"] if log["scan_in"] is not None else number,
                         "scan_out": log["scan_out"] if log["scan_out"] is not None else number,
                         "flops": log["flops"],
                         "invert": (log["flops"] + chain["inverters"]) % 2})

    scan_flops = sum(1 for cell, _, _ in instances if is_flop(cell))
    chained = sum(chain["flops"] for chain in traced)
    print(f"scan flops in the netlist: {scan_flops}, on traced chains: {chained}, in the log: "
          f"{sum(chain['flops'] for chain in logged.values())}")
    if chained != scan_flops:
        failures += 1
    return failures, expected


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare_with_partitions(level, ports, instances, traced, logged, log_path, partitions):
    """Top chains against the level's stitch log, and chains through partitions against
    the partition's own log.

    The partition instances take the lowest scan bits in name order, each as many as
    its scan_in width, and a partition chain from scan_in[k] to scan_out[j] comes out
    on the level's scan_out bit that lies j above the instance's first bit.
    """
    failures = 0
    width = ports.get("scan_in", ("", 0))[1]
    wanted = {}
    passes = {}
    first = 0
    for module in sorted(partitions):
        for name in sorted((name for cell, name, _ in instances if cell == module), key=natural):
            for number, chain in sorted(partitions[module]["log"].items()):
                wanted[first + chain["scan_in"]] = {
                    "source": f"{name} chain {number}", "scan_out": first + chain["scan_out"],
                    "flops": chain["flops"], "latches": chain["latches"], "passes": [(name, chain["scan_in"])]}
            for bit in range(partitions[module]["width"]):
                passes[(name, bit)] = 0
            first += partitions[module]["width"]
    if not logged:
        print(f"no stitch lines in {log_path}")
        failures += 1
    if sorted(logged) != list(range(len(logged))):
        print(f"the log gives chains {sorted(logged)}, not numbered from 0")
        failures += 1
    for number, chain in sorted(logged.items()):
        if chain["scan_in"] in wanted:
            print(f"log chain {number} starts on scan_in[{chain['scan_in']}], which belongs to "
                  f"{wanted[chain['scan_in']]['source'].split()[0]}")
            failures += 1
        wanted[chain["scan_in"]] = {"source": f"{level} chain {number}", **chain, "passes": []}
    unknown = sorted(set(range(width)) - set(wanted))
    if unknown or len(wanted) != width:
        print(f"no log chain for scan_in bits {unknown}, {len(wanted)} chains for {width} bits")
        failures += 1

    print(f"{'scan_in':>7}  {'log':<16} {'out flops latches':>17}  {'netlist: out flops latches inv':>30}  segments")
    expected = []
    for chain in traced:
        bit = chain["scan_in"]
        log = wanted.get(bit, {"source": "none", "scan_out": None, "flops": 0, "latches": 0, "passes": None})
        chain_passes = [(segment["instance"], segment["chain"]) for segment in chain["segments"]
                        if "instance" in segment]
        for key in chain_passes:
            passes[key] = passes.get(key, 0) + 1
        agree = (chain["error"] is None and chain_passes == log["passes"] and
                 (chain["scan_out"], chain["flops"], chain["latches"]) ==
                 (log["scan_out"], log["flops"], log["latches"]))
        failures += not agree
        note = "agree" if agree else "DIFFER" + (f", {chain['error']}" if chain["error"] else "")
        print(f"{bit:>7}  {log['source']:<16} {str(log['scan_out']):>3} {log['flops']:>6} {log['latches']:>7}"
              f"  {str(chain['scan_out']):>14} {chain['flops']:>6} {chain['latches']:>7} {chain['inverters']:>3}"
              f"  {describe(chain['segments'])}  {note}")
        expected.append({"scan_in": bit, "scan_out": log["scan_out"] if log["scan_out"] is not None else bit,
                         "flops": log["flops"], "invert": (log["flops"] + chain["inverters"]) % 2})

    scan_flops = sum(1 for cell, _, _ in instances if is_flop(cell))
    chained = sum(segment.get("flops", 0) for chain in traced for segment in chain["segments"]
                  if "instance" not in segment)
    print(f"scan flops in the netlist: {scan_flops}, on traced chains: {chained}, in the log: "
          f"{sum(chain['flops'] for chain in logged.values())}")
    if chained != scan_flops:
        failures += 1
    once = sum(1 for count in passes.values() if count == 1)
    print(f"partition chains passed once: {once} of {len(passes)}")
    if once != len(passes):
        failures += 1
    return failures, expected


def describe(segments):
    parts = []
    for segment in segments:
        if "instance" in segment:
            parts.append(f"{segment['instance']} chain {segment['chain']}")
        elif segment["flops"] or segment["latches"]:
            latches = segment["latches"]
            parts.append(f"{segment['flops']} flops" +
                         (f", {latches} latch{'es' if latches > 1 else ''}" if latches else ""))
    return " + ".join(parts) or "none"


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("log")
parser.add_argument("--top", required=True)
parser.add_argument("--bench", required=True, help="include file for the testbench")
parser.add_argument("--sdc", help="shift SDC: the inputs and pins of its hold false paths are held at X")
parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "LOG"),
                    help="hardened partition instantiated in the level, traced in its own netlist")
parser.add_argument("--sim-netlist", help="netlist for the simulation, with the held register D pins at X")
args = parser.parse_args()

failures = 0
partitions = {}
for module, netlist, log in args.partition:
    partition_ports, partition_instances = parse_netlist(netlist, module)
    partition_traced = trace(partition_ports, partition_instances)
    partition_logged = stitch_log(log)
    print(f"{module}, its own netlist against its own stitch log")
    partition_failures, _ = compare_level(partition_ports, partition_instances, partition_traced,
                                          partition_logged, log)
    failures += partition_failures
    partitions[module] = {"width": partition_ports["scan_in"][1], "log": partition_logged,
                          "chains": {chain["scan_in"]: chain for chain in partition_traced}}
    print()

ports, instances = parse_netlist(args.netlist, args.top)
traced = trace(ports, instances, partitions)
logged = stitch_log(args.log)
if partitions:
    print(f"{args.top}, every scan_in bit")
    level_failures, expected = compare_with_partitions(args.top, ports, instances, traced, logged, args.log,
                                                       partitions)
else:
    level_failures, expected = compare_level(ports, instances, traced, logged, args.log)
failures += level_failures

x_inputs, x_nets, registers = [], [], []
if args.sdc:
    exceptions = hold_exceptions(args.sdc)
    for line in exceptions["unparsed"]:
        print(f"shift SDC exception not handled: {line}")
        failures += 1
    inputs = matching_ports(ports, exceptions["inputs"])
    outputs = matching_ports(ports, exceptions["outputs"])
    for pattern, names in list(inputs.items()) + list(outputs.items()):
        if not names:
            print(f"shift SDC exception names no port of {args.top}: {pattern}")
            failures += 1
    x_inputs = [name for names in inputs.values() for name in names]
    x_outputs = [name for names in outputs.values() for name in names]

    x_nets, counts = unobserved_nets(instances, exceptions["pins"])
    for pattern, count in counts.items():
        print(f"held at X while shifting: {count} nets on {pattern}")
        if count == 0:
            print(f"shift SDC exception matches no pin: {pattern}")
            failures += 1
    through_nets, counts = unobserved_nets(instances, exceptions["through"])
    for pattern, count in counts.items():
        print(f"held at X while shifting: {count} nets through {pattern}")
        if count == 0:
            print(f"shift SDC exception matches no pin: {pattern}")
            failures += 1
    x_nets = list(dict.fromkeys(x_nets + through_nets))

    # A chain link from one group straight into the other has its hold check
    # waived as well, and holding D at X would not show it.
    links = {(chain["members"][index], chain["members"][index + 1])
             for chain in traced for index in range(len(chain["members"]) - 1)}
    for group in held_registers(instances, exceptions["cells"]):
        label = f"{' '.join(group['from'])} to {' '.join(group['to'])}"
        print(f"held at X while shifting: {len(group['registers'])} register D pins, from {label}")
        for pattern in group["empty"]:
            print(f"shift SDC exception matches no cell: {pattern}")
            failures += 1
        if not group["registers"]:
            print(f"shift SDC exception holds no register: {label}")
            failures += 1
        waived = sorted((source, sink) for source, sink in links
                        if source in group["sources"] and sink in group["sinks"])
        for source, sink in waived[:4]:
            print(f"chain link {source} to {sink} lies under the hold false path from {label}")
        if waived:
            print(f"chain links under the hold false path from {label}: {len(waived)}")
            failures += 1
        registers += group["registers"]
    print(f"held at X while shifting: inputs {' '.join(x_inputs) or 'none'}")
    print(f"not observed while shifting (outputs): {' '.join(x_outputs) or 'none'}")

if args.sim_netlist:
    held = write_held_netlist(args.netlist, args.sim_netlist, registers)
    if held != len(set(registers)):
        print(f"register D pins tied to X in the simulation netlist: {held} of {len(set(registers))}")
        failures += 1

write_bench(args.bench, args.top, ports, expected, set(x_inputs), x_nets)
print("CHAIN TRACE: " + ("PASS" if failures == 0 else f"FAIL, {failures} differences"))
sys.exit(1 if failures else 0)
