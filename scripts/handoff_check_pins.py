#!/usr/bin/env python3
# LEF abstract pins against the netlist's ports, names and directions both ways
# Usage: handoff_check_pins.py LEF NETLIST [MODULE]

import re
import sys


def lef_pins(path, macro):
    pins = {}
    supplies = []
    current = None
    direction = use = None
    inside = macro is None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = macro is None or words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "PIN" and current is None:
                current, direction, use = words[1], None, "SIGNAL"
            elif current and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif current and words[0] == "USE" and len(words) > 1:
                use = words[1]
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                if use in ("POWER", "GROUND"):
                    supplies.append(current)
                else:
                    pins[current] = direction
                current = None
    return pins, supplies


def netlist_ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    found = None
    for match in modules:
        if module is None or match.group(1).lstrip("\\") == module:
            found = match
            break
    if not found:
        return None
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);")
    for match in declaration.finditer(found.group(3)):
        direction = match.group(1)
        names = [name.strip().lstrip("\\") for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                left, right = int(match.group(3)), int(match.group(4))
                step = 1 if right >= left else -1
                for index in range(left, right + step, step):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: handoff_check_pins.py LEF NETLIST [MODULE]")
        return 1
    lef_path, netlist_path = sys.argv[1:3]
    module = sys.argv[3] if len(sys.argv) == 4 else None
    print(f"=== LEF pins of {lef_path} against the ports of {netlist_path}")

    try:
        pins, supplies = lef_pins(lef_path, module)
        ports = netlist_ports(netlist_path, module)
    except OSError as error:
        print(f"FAIL pins: {error}")
        return 1
    if ports is None:
        print(f"FAIL pins: no module {module or ''} in {netlist_path}")
        return 1
    if not pins or not ports:
        print(f"FAIL pins: {len(pins)} signal pins in the LEF and {len(ports)} ports in the netlist")
        return 1

    misses = []
    for name in sorted(set(ports) - set(pins)):
        misses.append(f"FAIL pins: netlist port {name} has no LEF pin")
    for name in sorted(set(pins) - set(ports)):
        misses.append(f"FAIL pins: LEF pin {name} has no port in the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            misses.append(f"FAIL pins: {name} is {pins[name]} in the LEF and {ports[name]} in the netlist")

    print(f"{len(pins)} signal pins in the LEF (supplies {' '.join(sorted(supplies)) or 'none'} aside), "
          f"{len(ports)} ports in the netlist")
    for line in misses:
        print(line)
    if misses:
        print(f"PIN CHECK FAILED: {len(misses)}")
        return 1
    print("PIN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
