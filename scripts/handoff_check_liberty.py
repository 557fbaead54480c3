#!/usr/bin/env python3
# Liberty view of a level against the timing run at the same corner
# Usage: handoff_check_liberty.py LIBERTY TIMING_LOG
# TIMING_LOG is the output of scripts/handoff_check_timing.tcl.
#
# The tolerance is 10 ps. The view is written from the same database, SPEF
# and SDC, so its arcs should agree to a fraction of a ps; the output tables
# are read at no external load, a short step below their first point. The
# errors the check is for are far larger: a view of the wrong corner (tens
# to hundreds of ps), one with the driving cell counted in (about 25 ps) or
# one timed without wire parasitics (60 ps on the partition's receive clock).
# Note that write_timing_model builds an output table from the driving cell's
# own delay, so the wire from that cell to the pin is left out: about 1 ps on
# the partition, but 13 to 15 ps on the top's AXI outputs at SS.

import re
import sys

TOLERANCE_PS = 10.0


def parse_liberty(path):
    """Timing groups of every pin: (pin, related pin, timing type) -> tables."""
    with open(path) as liberty:
        text = liberty.read()
    unit = re.search(r"time_unit\s*:\s*\"?(\w+)\"?", text)
    if not unit or unit.group(1) != "1ps":
        raise ValueError(f"time unit {unit.group(1) if unit else 'missing'}, not 1ps")

    arcs = {}
    for pin in re.finditer(r"\bpin\(\"?([^\")]+)\"?\)\s*\{", text):
        body = group_body(text, pin.end())
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            group = group_body(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related or not kind:
                continue
            tables = {}
            for table in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\)\s*\{", group):
                table_body = group_body(group, table.end())
                values = re.search(r"values\(\"([^\"]+)\"\)", table_body)
                index = re.search(r"index_1\(\"([^\"]+)\"\)", table_body)
                tables[table.group(1)] = (
                    [float(value) for value in index.group(1).split(",")] if index else None,
                    [float(value) for value in values.group(1).split(",")])
            arcs[(pin.group(1), related.group(1), kind.group(1))] = tables
    return arcs


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values):
        raise ValueError("table with one index and more than one row")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            fraction = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])
    return values[0]


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_check_liberty.py LIBERTY TIMING_LOG")
        return 1
    liberty_path, log_path = sys.argv[1:]
    print(f"=== {liberty_path} against {log_path} (tolerance {TOLERANCE_PS:.0f} ps)")

    try:
        arcs = parse_liberty(liberty_path)
        with open(log_path) as log:
            lines = log.read().splitlines()
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL timing: {liberty_path}: {error}")
        return 1

    header = next((line for line in lines if line.startswith("=== ")), None)
    load = next((float(line.split()[1]) for line in lines if line.startswith("LOAD ")), None)
    measures = [line.split() for line in lines if line.startswith("MEASURE ")]
    misses = [f"FAIL timing: no path for {' '.join(line.split()[1:])}" for line in lines if line.startswith("NOPATH ")]
    if header is None or load is None or not measures:
        print(f"FAIL timing: {log_path} holds no measurements")
        return 1
    level, corner = header.split()[1], header.split()[3]

    kinds = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}
    tables = {"setup": "constraint", "hold": "constraint", "clock_to_output": "cell"}
    print(f"{'pin':<16} {'arc':<16} {'edge':<5} {'clock':<9} {'Liberty':>9} {'run':>9} {'off':>7}")
    for words in measures:
        pin, check, rf, clock, measured = words[1], words[2], words[3], words[4], float(words[5])
        name = f"{level} {corner} {pin} {check} {rf}"
        arc = arcs.get((pin, clock, kinds[check]))
        table_name = f"{rf}_constraint" if tables[check] == "constraint" else f"cell_{rf}"
        if arc is None or table_name not in arc:
            misses.append(f"FAIL timing: {name}: no {kinds[check]} {table_name} arc to {clock} in the Liberty")
            continue
        value = lookup(arc[table_name], load)
        off = value - measured
        print(f"{pin:<16} {check:<16} {rf:<5} {clock:<9} {value:9.2f} {measured:9.2f} {off:+7.2f}")
        if abs(off) > TOLERANCE_PS:
            misses.append(f"FAIL timing: {name}: Liberty {value:.2f} ps, timing run {measured:.2f} ps "
                          f"(off by {off:+.2f} ps)")

    for line in misses:
        print(line)
    if misses:
        print(f"LIBERTY CHECK FAILED: {len(misses)}")
        return 1
    print(f"LIBERTY CHECK PASSED: {len(measures)} arcs within {TOLERANCE_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
