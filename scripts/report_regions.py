# Standard-cell area of each unit and utilization of each placement region of
# the top, from a placed, clock-tree or routed database.
#
# Run with: LEVEL=cagg CHECK_ODB=... openroad -python -no_splash -exit scripts/report_regions.py
# REPORT_SETTINGS may name a Python file that sets region_ceiling (percent),
# bin_um or hot_bins.
#
# Regions are taken from where the macros stand in the database, so the
# report follows the floorplan as built:
#   partition channels  between the partitions, from the core's foot to their top
#   rx strip            under the partitions
#   spine               between the partitions' top and the queue SRAMs' foot
#   queue channel N     between queue N-1's high SRAM and queue N's low SRAM
#                       (the pin edges of both face it), channel 8 east of queue 7
#   queue N inner       between queue N's own two SRAMs
#   north strip         above the queue SRAMs, west of the east column
#   AXI strip           the east column under its block buffers
#   east column west / middle / east   the rest of the column in three stripes
# A cell counts where its centre lies. Utilization is cell area (taps and
# clock-tree cells included, fill and decaps left out) over the row area of
# the region.
#
# With DRC_REPORT naming a detailed router's report (5_route_drc.rpt or an
# iteration's), its markers are counted by region, by layer and rule, and by
# what they touch: the supply grid, a macro or partition, a cell, or signal
# wires alone.
#
# Units: only registers keep their unit's name after flat synthesis. Every
# other cell goes to the unit whose named cells reach it first over signal
# nets of at most 64 pins (breadth first from all units at once, clock and
# supply nets aside), as flow/cagg/regions.tcl does for the east column; a
# cell that two units reach in the same step is counted as shared.

import os
import re
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"FAIL cagg: {message}")
    sys.exit(1)


settings = {"region_ceiling": 65.0, "bin_um": 10.8, "hot_bins": 12}
if os.environ.get("REPORT_SETTINGS"):
    path = os.environ["REPORT_SETTINGS"]
    if not os.path.isfile(path):
        fail(f"settings file {path} not found")
    exec(open(path).read(), {}, settings)

level = os.environ.get("LEVEL", "")
if level != "cagg":
    fail(f"LEVEL '{level}' is not cagg: the placement regions are the top's")
odb_path = os.environ.get("CHECK_ODB", "")
if not os.path.isfile(odb_path):
    fail(f"no database at '{odb_path}'")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{odb_path} holds no design")
block = chip.getBlock()
if block.getName() != "cagg":
    fail(f"{odb_path} holds {block.getName()}, not cagg")
dbu = block.getDbUnitsPerMicron()
print(f"=== placement regions of cagg in {odb_path}")

core = block.getCoreArea()
core_box = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)


def box_of(inst):
    b = inst.getBBox()
    return (b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu)


partitions = {}
rams = {}
column_macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    master = inst.getMaster().getName()
    m = re.match(r"^u_port(\d+)$", name)
    if m and master == "cagg_port":
        partitions[int(m.group(1))] = box_of(inst)
        continue
    m = re.match(r"^u_queue(\d+)[./].*(low|high)", name)
    if m and master == "fakeram_256x128":
        rams[(int(m.group(1)), m.group(2))] = box_of(inst)
        continue
    column_macros.append((name, master, box_of(inst)))

if sorted(partitions) != list(range(8)):
    fail(f"found partitions {sorted(partitions)}, not u_port0 to u_port7")
missing = [f"{p}/{s}" for p in range(8) for s in ("low", "high") if (p, s) not in rams]
if missing:
    fail(f"queue SRAMs not found: {', '.join(missing)}")
buffers = [box for name, master, box in column_macros if master == "fakeram7_64x256"]
if len(buffers) != 2:
    fail(f"found {len(buffers)} block buffers (fakeram7_64x256), not 2")

# The east column's west edge is the plan's (flow/cagg/plan.tcl): the die's
# width less the column's width.
plan_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cagg", "plan.tcl")
plan = open(plan_path).read()
die_match = re.search(r"^set top_die \{0 0 (\S+) (\S+)\}$", plan, re.M)
column_match = re.search(r"^set top_east_column (\S+)$", plan, re.M)
if not die_match or not column_match:
    fail(f"{plan_path} gives no top_die or top_east_column")
column_x = float(die_match.group(1)) - float(column_match.group(1))

band_y0 = min(b[1] for b in rams.values())
band_y1 = max(b[3] for b in rams.values())
part_y0 = min(b[1] for b in partitions.values())
part_y1 = max(b[3] for b in partitions.values())
x0, y0, x1, y1 = core_box

regions = []  # (name, box)
edges = [x0] + [c for p in range(8) for c in (partitions[p][0], partitions[p][2])] + [column_x]
for k in range(9):
    regions.append((f"partition channel {k}", (edges[2 * k], part_y0, edges[2 * k + 1], part_y1)))
regions.append(("rx strip", (x0, y0, column_x, part_y0)))
regions.append(("spine", (x0, part_y1, column_x, band_y0)))
for p in range(9):
    west = rams[(p - 1, "high")][2] if p > 0 else x0
    east = rams[(p, "low")][0] if p < 8 else column_x
    regions.append((f"queue channel {p}", (west, band_y0, east, band_y1)))
for p in range(8):
    regions.append((f"queue {p} inner", (rams[(p, "low")][2], band_y0, rams[(p, "high")][0], band_y1)))
regions.append(("north strip", (x0, band_y1, column_x, y1)))
axi_y1 = min(b[1] for b in buffers)
regions.append(("AXI strip", (column_x, y0, x1, axi_y1)))
third = (x1 - column_x) / 3.0
for k, side in enumerate(("west", "middle", "east")):
    regions.append((f"east column {side}",
                    (column_x + k * third, axi_y1, column_x + (k + 1) * third, y1)))

for name, box in regions:
    if box[2] <= box[0] or box[3] <= box[1]:
        fail(f"region {name} is empty ({box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}): the floorplan is not the plan's")


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


# Row area of each region and of each hot-spot bin
rows = []
for row in block.getRows():
    b = row.getBBox()
    rows.append((b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu))
if not rows:
    fail("the database has no rows")
row_area = {name: sum(overlap(box, r) for r in rows) for name, box in regions}

bin_um = settings["bin_um"]
nx = int((x1 - x0) / bin_um) + 1
ny = int((y1 - y0) / bin_um) + 1
bin_rows = defaultdict(float)
for r in rows:
    for i in range(int((r[0] - x0) / bin_um), int((r[2] - x0) / bin_um) + 1):
        for j in range(int((r[1] - y0) / bin_um), int((r[3] - y0) / bin_um) + 1):
            a = overlap(r, (x0 + i * bin_um, y0 + j * bin_um, x0 + (i + 1) * bin_um, y0 + (j + 1) * bin_um))
            if a:
                bin_rows[(i, j)] += a


def region_of(x, y):
    for name, box in regions:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    return "elsewhere"


# Cells: area by region and bin, and unit seeds
unit_pattern = re.compile(r"^(u_[a-z_]+?\d*)[./]")
cells = []
label = {}
region_area = defaultdict(float)
region_count = defaultdict(int)
bin_area = defaultdict(float)
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    mname = master.getName()
    if master.getType() in ("CORE_SPACER",) or re.match(r"^(DECAP|FILLER)", mname):
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    b = inst.getBBox()
    cx = (b.xMin() + b.xMax()) / 2.0 / dbu
    cy = (b.yMin() + b.yMax()) / 2.0 / dbu
    area = master.getWidth() * master.getHeight() / float(dbu * dbu)
    where = region_of(cx, cy)
    region_area[where] += area
    region_count[where] += 1
    bin_area[(int((cx - x0) / bin_um), int((cy - y0) / bin_um))] += area
    name = inst.getName()
    cells.append((inst, area, where))
    if master.getType() == "CORE_WELLTAP" or mname.startswith("TAPCELL"):
        label[name] = "taps"
        continue
    m = unit_pattern.match(name)
    if m:
        label[name] = m.group(1)
if unplaced:
    fail(f"{unplaced} cells are not placed: the report needs a placed database")

# Breadth-first labels over signal nets of at most 64 pins
def neighbours(inst):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        pins = net.getITerms()
        if len(pins) > 64:
            continue
        for pin in pins:
            other = pin.getInst()
            if other.getName() != inst.getName() and not other.getMaster().isBlock():
                found.append(other)
    return found


front = [inst for inst, area, where in cells if label.get(inst.getName(), "taps") != "taps"]
while front:
    reached = {}
    objects = {}
    for inst in front:
        side = label[inst.getName()]
        if side == "shared":
            continue
        for other in neighbours(inst):
            oname = other.getName()
            if oname in label:
                continue
            if oname in reached and reached[oname] != side:
                reached[oname] = "shared"
            else:
                reached[oname] = side
            objects[oname] = other
    front = []
    for oname, side in reached.items():
        label[oname] = side
        front.append(objects[oname])

unit_area = defaultdict(float)
unit_count = defaultdict(int)
unit_where = defaultdict(lambda: defaultdict(float))
for inst, area, where in cells:
    unit = label.get(inst.getName(), "unreached")
    unit = re.sub(r"\d+$", "N", unit) if re.match(r"^u_(queue|rx_stage|read_bus)\d+$", unit) else unit
    unit_area[unit] += area
    unit_count[unit] += 1
    unit_where[unit][where] += area

print()
print("Standard-cell area by unit (queues, receive stages and read buses summed over their copies)")
print(f"{'unit':<16} {'cells':>8} {'area um2':>10}  where, by share of the unit's area")
total = sum(unit_area.values())
for unit in sorted(unit_area, key=lambda u: -unit_area[u]):
    places = sorted(unit_where[unit].items(), key=lambda kv: -kv[1])[:3]
    text = ", ".join(f"{name} {100.0 * a / unit_area[unit]:.0f}%" for name, a in places)
    print(f"{unit:<16} {unit_count[unit]:>8} {unit_area[unit]:>10.1f}  {text}")
print(f"{'all':<16} {sum(unit_count.values()):>8} {total:>10.1f}")

print()
print(f"Utilization of each region (ceiling {settings['region_ceiling']:.0f}%)")
print(f"{'region':<22} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'rows um2':>9} {'cells':>7} {'area um2':>9} {'util':>6}")
misses = []
for name, box in regions:
    rows_here = row_area[name]
    util = 100.0 * region_area[name] / rows_here if rows_here > 0 else (0.0 if region_area[name] == 0 else float("inf"))
    flag = ""
    if util > settings["region_ceiling"]:
        flag = "  over"
        misses.append((name, util))
    print(f"{name:<22} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f} {rows_here:9.1f} "
          f"{region_count[name]:7d} {region_area[name]:9.1f} {util:5.1f}%{flag}")
if region_count["elsewhere"]:
    print(f"{'elsewhere':<22} {'':>39} {region_count['elsewhere']:7d} {region_area['elsewhere']:9.1f}")

print()
print(f"Densest {settings['hot_bins']} bins of {bin_um} um (at least half their area in rows)")
dense = []
for key, rarea in bin_rows.items():
    if rarea >= 0.5 * bin_um * bin_um:
        dense.append((100.0 * bin_area[key] / rarea, key))
for util, (i, j) in sorted(dense, reverse=True)[: settings["hot_bins"]]:
    cx = x0 + (i + 0.5) * bin_um
    cy = y0 + (j + 0.5) * bin_um
    print(f"  {util:5.1f}% at x {cx:7.2f} y {cy:7.2f} ({region_of(cx, cy)})")

# Nets into the east column. Every net between the partitions or the queue
# band and the column crosses the line just east of partition 7 and queue 7's
# high SRAM. A horizontal layer crosses that line only where no macro there
# blocks it (a macro counts as blocking each layer that its view obstructs, over
# its whole height), so over the macros M6 alone carries them. Tracks are the
# free length over the layer's pitch, before supply straps and the global
# route's derating.
line_x = max(partitions[7][2], rams[(7, "high")][2])
inside = 0
across = 0
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    west = east = False
    near = False
    for iterm in net.getITerms():
        ok, px, py = iterm.getAvgXY()
        if not ok:
            b = iterm.getInst().getBBox()
            px = (b.xMin() + b.xMax()) / 2
        px /= dbu
        if px < line_x:
            west = True
        elif px >= column_x:
            east = True
        else:
            near = True
    for bterm in net.getBTerms():
        b = bterm.getBBox()
        px = (b.xMin() + b.xMax()) / 2 / dbu
        if px < line_x:
            west = True
        elif px >= column_x:
            east = True
    if west and (east or near):
        across += 1
    elif east and near:
        inside += 1
blocked = defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    b = box_of(inst)
    if not (b[0] <= line_x - 1.0 < b[2]):
        continue
    for layer in {obs.getTechLayer().getName() for obs in master.getObstructions() if obs.getTechLayer()}:
        blocked[layer].append((b[1], b[3]))
print()
print(f"Nets across x {line_x:.2f}, east of partition 7 and queue 7: {across}; "
      f"between the channel east of them and the east column (x {column_x:.2f}) alone: {inside}")
print(f"Horizontal tracks across x {line_x - 1.0:.2f}, macros' obstructions taken out:")
tech = db.getTech()
for layer in tech.getLayers():
    if layer.getType() != "ROUTING" or layer.getDirection() != "HORIZONTAL":
        continue
    name = layer.getName()
    if not re.match(r"^M[2-7]$", name) or layer.getPitch() <= 0:
        continue
    spans = sorted(blocked[name])
    free = 0.0
    top = y0
    for low, high in spans:
        if low > top:
            free += low - top
        top = max(top, high)
    free += max(0.0, y1 - top)
    print(f"  {name}: {free:6.1f} um free, {free * dbu / layer.getPitch():7.0f} tracks")

# Router markers by region
drc_path = os.environ.get("DRC_REPORT", "")
if drc_path:
    if not os.path.isfile(drc_path):
        fail(f"no DRC report at '{drc_path}'")
    block_masters = {inst.getName(): inst.getMaster().getName()
                     for inst in block.getInsts() if inst.getMaster().isBlock()}
    markers = []
    rule = sources = None
    for number, line in enumerate(open(drc_path), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            rule = line.split(":", 1)[1].strip()
            sources = ""
        elif line.startswith("srcs:"):
            sources = line.split(":", 1)[1].strip()
        elif line.startswith("bbox"):
            m = re.match(r"bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)", line)
            if not m or rule is None:
                fail(f"{drc_path} line {number} is not read: {line}")
            bx0, by0, bx1, by1 = (float(m.group(k)) for k in range(1, 5))
            markers.append((rule, sources, (bx0 + bx1) / 2, (by0 + by1) / 2, m.group(5)))
            rule = None
        else:
            fail(f"{drc_path} line {number} is not read: {line}")

    def touches(sources):
        kinds = []
        for item in sources.split():
            kind, _, name = item.partition(":")
            name = name.replace("\\", "")
            if kind == "net" and name in ("VDD", "VSS"):
                kinds.append("grid")
            elif kind == "inst" and name in block_masters:
                kinds.append("partition" if block_masters[name] == "cagg_port" else "SRAM")
            elif kind == "inst":
                kinds.append("cell")
        for kind in ("grid", "SRAM", "partition", "cell"):
            if kind in kinds:
                return kind
        return "wires"

    by_region = defaultdict(int)
    by_region_rule = defaultdict(lambda: defaultdict(int))
    by_rule = defaultdict(int)
    by_touch = defaultdict(int)
    for rule, sources, mx, my, layer in markers:
        where = region_of(mx, my)
        by_region[where] += 1
        by_region_rule[where][f"{layer} {rule}"] += 1
        by_rule[f"{layer} {rule}"] += 1
        by_touch[touches(sources)] += 1

    print()
    print(f"Router markers: {len(markers)} in {drc_path}")
    print(f"{'region':<22} {'markers':>8} {'per 1,000 cells':>16}  most common")
    for name in [n for n, box in regions] + ["elsewhere"]:
        if not by_region[name]:
            continue
        rate = 1000.0 * by_region[name] / region_count[name] if region_count[name] else float("inf")
        common = ", ".join(f"{key} {count}" for key, count in
                           sorted(by_region_rule[name].items(), key=lambda kv: -kv[1])[:3])
        print(f"{name:<22} {by_region[name]:>8} {rate:>16.0f}  {common}")
    print("By layer and rule:")
    for key, count in sorted(by_rule.items(), key=lambda kv: -kv[1])[:15]:
        print(f"  {key:<40} {count:>7}")
    print("By what they touch: " + ", ".join(f"{kind} {count}" for kind, count in
                                            sorted(by_touch.items(), key=lambda kv: -kv[1])))

print()
if misses:
    for name, util in misses:
        print(f"MISS region utilization: {name} {util:.1f}% against {settings['region_ceiling']:.0f}%")
    sys.exit(1)
print(f"PASS region utilization: every region at most {settings['region_ceiling']:.0f}%")
