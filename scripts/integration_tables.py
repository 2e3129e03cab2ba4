import collections
import os
import re
import sys

import odb

TOP_ODB = os.environ.get("TOP_ODB", "build/top/final/vlsu.odb")
SLICE_ODB = os.environ.get("SLICE_ODB", "build/slice/final/vlsu_slice.odb")
LAYERS = [f"M{number}" for number in range(1, 10)]


def fail(text):
    print(f"integration_tables.py: {text}", file=sys.stderr, flush=True)
    os._exit(1)


def load(path, name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    block = db.getChip().getBlock()
    if block.getName() != name:
        fail(f"{path} holds {block.getName()}, not {name}")
    return block


def um(block, value):
    text = f"{value / block.getDbUnitsPerMicron():.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(box, area):
    return box[2] > area[0] and box[0] < area[2] and box[3] > area[1] and box[1] < area[3]


def table(caption, header, rows):
    print(f".. list-table:: {caption}, generated")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    print()


def wire_shapes(block):
    """Every routed shape of the signal nets, vias left out, as (layer, box)."""
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    yield shape.shape.getTechLayer().getName(), corners(shape.shape.getBox())


def supply_shapes(block):
    """Every special wire of the supply nets, vias left out, as (net, layer, box)."""
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            fail(f"{block.getName()} has no net {name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    yield name, box.getTechLayer().getName(), corners(box)


# SLICES
top = load(TOP_ODB, "vlsu")
die = top.getDieArea()
slices = [inst for inst in top.getInsts() if inst.getMaster().isBlock()
          and inst.getMaster().getName() == "vlsu_slice"]
if len(slices) != 8:
    fail(f"{TOP_ODB} holds {len(slices)} slices, eight expected")
if any(not inst.isPlaced() for inst in slices):
    fail("a slice is not placed")


def slice_number(inst):
    number = 0
    for bit in range(3):
        iterm = inst.findITerm(f"slice_id[{bit}]")
        net = iterm.getNet() if iterm else None
        if net is None:
            fail(f"{inst.getName()} slice_id[{bit}] has no net")
        levels = {term.getInst().getMaster().getName()[:5] for term in net.getITerms()}
        if "TIEHI" in levels:
            number |= 1 << bit
        elif "TIELO" not in levels:
            fail(f"{inst.getName()} slice_id[{bit}] is not tied")
    return number


slices.sort(key=slice_number)
middle = (die.xMin() + die.xMax()) / 2
west = sorted((inst for inst in slices if inst.getBBox().xMax() <= middle), key=lambda i: i.getBBox().yMin())
east = sorted((inst for inst in slices if inst.getBBox().xMin() >= middle), key=lambda i: i.getBBox().yMin())
if len(west) != 4 or len(east) != 4:
    fail(f"{len(west)} slices in the west column and {len(east)} in the east, four each expected")

# NOTCHES
# The top keeps each notch with one obstruction a layer, and a slice's notch is the M1 box
# that lies inside its outline.
notches = {}
for obstruction in top.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() != "M1":
        continue
    for inst in slices:
        outline = inst.getBBox()
        if (box.xMin() >= outline.xMin() and box.xMax() <= outline.xMax()
                and box.yMin() >= outline.yMin() and box.yMax() <= outline.yMax()):
            notches[inst.getName()] = corners(box)
if len(notches) != 8:
    fail(f"{len(notches)} slices have a notch obstruction on M1, eight expected")
notch_layers = collections.defaultdict(set)
for obstruction in top.getObstructions():
    box = obstruction.getBBox()
    for name, area in notches.items():
        if corners(box) == area:
            notch_layers[name].add(box.getTechLayer().getName())
kept = sorted(set.intersection(*notch_layers.values()), key=LAYERS.index)

master = slices[0].getMaster()
notch = notches[west[0].getName()]
column_gap = east[0].getBBox().xMin() - west[0].getBBox().xMax()
channels = sorted({column[row + 1].getBBox().yMin() - column[row].getBBox().yMax()
                   for column in (west, east) for row in range(3)})
rows = [
    ["die", f"{um(top, die.dx())} x {um(top, die.dy())}"],
    ["slice outline", f"{um(top, master.getWidth())} x {um(top, master.getHeight())}"],
    ["notch", f"{um(top, notch[2] - notch[0])} x {um(top, notch[3] - notch[1])}, "
              f"kept on {kept[0]} to {kept[-1]}"],
    ["spine, between the slice columns", um(top, column_gap)],
    ["channels between stacked slices", ", ".join(um(top, gap) for gap in channels)],
    ["west and east edge strips", f"{um(top, west[0].getBBox().xMin() - die.xMin())} and "
                                  f"{um(top, die.xMax() - east[0].getBBox().xMax())}"],
    ["south and north edge strips", f"{um(top, west[0].getBBox().yMin() - die.yMin())} and "
                                    f"{um(top, die.yMax() - west[-1].getBBox().yMax())}"],
]
table("Outline (um)", ["size", "value"], rows)

rows = []
for inst in slices:
    box = inst.getBBox()
    column = "west" if inst in west else "east"
    row = (west if inst in west else east).index(inst)
    area = notches[inst.getName()]
    rows.append([f"``{inst.getName()}``", str(slice_number(inst)), f"{column}, row {row}",
                 f"{um(top, box.xMin())}, {um(top, box.yMin())}", str(inst.getOrient()),
                 f"{um(top, area[0])}, {um(top, area[1])} to {um(top, area[2])}, {um(top, area[3])}"])
table("Slice placements (um, lower-left corners)",
      ["instance", "slice", "column", "origin", "orientation", "notch"], rows)

# WHAT LIES IN THE NOTCHES
# Also the edge strip between each notch and the die's edge on the slice's lane side
strips = []
for name, area in notches.items():
    if area[0] - die.xMin() < die.xMax() - area[2]:
        strips.append((die.xMin(), area[1], area[0], area[3]))
    else:
        strips.append((area[2], area[1], die.xMax(), area[3]))


def shapes_in(block, areas):
    signal = collections.Counter(layer for layer, box in wire_shapes(block)
                                 if any(overlaps(box, area) for area in areas))
    supply = collections.Counter(layer for net, layer, box in supply_shapes(block)
                                 if any(overlaps(box, area) for area in areas))
    cells = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
                and any(overlaps(corners(inst.getBBox()), area) for area in areas))
    return signal, supply, cells


part = load(SLICE_ODB, "vlsu_slice")
part_die = part.getDieArea()
own_notch = None
for blockage in part.getBlockages():
    box = blockage.getBBox()
    if box.xMin() == part_die.xMin() and box.yMax() == part_die.yMax() and box.xMax() < part_die.xMax():
        own_notch = corners(box)
if own_notch is None:
    fail(f"{SLICE_ODB} has no notch blockage at its north-west corner")

counts = [shapes_in(top, list(notches.values())), shapes_in(part, [own_notch]), shapes_in(top, strips)]
rows = [[layer] + [f"{found[kind][layer]:,}" for found in counts for kind in (0, 1)] for layer in LAYERS]
rows.append(["cells"] + [text for found in counts for text in (f"{found[2]:,}", "")])
table("Shapes in the notches and in the edge strips beside them",
      ["layer", "notches, top signal", "notches, top supply", "slice's notch, signal",
       "slice's notch, supply", "edge strips, signal", "edge strips, supply"], rows)

# SIGNAL PINS
def edge_of(box):
    if box[0] <= die.xMin():
        return "west"
    if box[2] >= die.xMax():
        return "east"
    if box[1] <= die.yMin():
        return "south"
    if box[3] >= die.yMax():
        return "north"
    return "inside"


def group_of(name):
    found = re.match(r"(lane\d)_", name)
    if found:
        return found.group(1)
    if name.startswith("cmd_"):
        return "cmd_valid, cmd_ready, cmd_data"
    return re.sub(r"\[\d+\]$", "", name)


groups = {}
for bterm in sorted(top.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        fail(f"{bterm.getName()} has {len(boxes)} pin shapes, one expected")
    layer = boxes[0].getTechLayer().getName()
    box = corners(boxes[0])
    edge = edge_of(box)
    if edge == "inside":
        fail(f"{bterm.getName()} lies off the die's edge")
    along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
    size = f"{um(top, box[2] - box[0])} x {um(top, box[3] - box[1])}"
    groups.setdefault(group_of(bterm.getName()), []).append((edge, layer, along, size))

order = [f"lane{number}" for number in range(8)]
names = order + sorted((name for name in groups if name not in order),
                       key=lambda name: min(pin[2] for pin in groups[name]))
rows = []
for name in names:
    pins = groups[name]
    places = sorted({(edge, layer, size) for edge, layer, along, size in pins})
    if len(places) != 1:
        fail(f"the pins of {name} lie on {len(places)} edges or layers")
    edge, layer, size = places[0]
    low = min(pin[2] for pin in pins)
    high = max(pin[2] for pin in pins)
    axis = "y" if edge in ("west", "east") else "x"
    span = f"{axis} {um(top, low)}" if low == high else f"{axis} {um(top, low)} to {um(top, high)}"
    if name.startswith("lane"):
        label = f"``{name}_*``"
    else:
        label = ", ".join(f"``{port}``" for port in name.split(", "))
    rows.append([label, str(len(pins)), edge, layer, size, span])
table("Signal pins (um, pin centres along the edge)",
      ["ports", "pins", "edge", "layer", "pin size", "span"], rows)

# SUPPLY GRID
def strap_rows(block, layers):
    found = collections.defaultdict(list)
    for net, layer, box in supply_shapes(block):
        if layer not in layers:
            continue
        dx = box[2] - box[0]
        dy = box[3] - box[1]
        vertical = dy > dx
        width = dx if vertical else dy
        length = dy if vertical else dx
        # Bump pad bars are 10 um long, and a strap runs across the block
        if length < 20 * block.getDbUnitsPerMicron():
            continue
        centre = (box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2
        found[(layer, "vertical" if vertical else "horizontal", width)].append((net, centre))
    rows = []
    for (layer, direction, width), straps in sorted(found.items(), key=lambda item: LAYERS.index(item[0][0])):
        # A strap that an obstruction cuts comes in pieces on one centreline
        counts = collections.Counter(net for net, centre in set(straps))
        centres = sorted({centre for net, centre in straps if net == "VDD"})
        steps = collections.Counter(round(b - a) for a, b in zip(centres, centres[1:]))
        pitch = um(block, steps.most_common(1)[0][0]) if steps else "one strap"
        rows.append([layer, direction, um(block, width), pitch, f"{counts['VDD']} / {counts['VSS']}"])
    return rows


table("Supply straps of the top (um)",
      ["layer", "direction", "width", "pitch of one net", "straps VDD / VSS"],
      strap_rows(top, ["M5", "M6", "M7", "M8", "M9"]))
table("Supply straps of the slice (um)",
      ["layer", "direction", "width", "pitch of one net", "straps VDD / VSS"],
      strap_rows(part, ["M5"]))

# SUPPLY PINS
rows = []
for name in ("VDD", "VSS"):
    bterm = top.findBTerm(name)
    if bterm is None:
        fail(f"no supply pin {name}")
    layers = collections.Counter(box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes())
    rows.append([name] + [f"{layers[layer]:,}" for layer in LAYERS])
table("Supply pin shapes of the top by layer", ["net"] + LAYERS, rows)

# BUMP PADS
# A pad is three bars each way, and its middle horizontal bar gives its centre
bars = collections.defaultdict(list)
for net, layer, box in supply_shapes(top):
    dx = box[2] - box[0]
    if layer == "M9" and dx > box[3] - box[1] and dx < 20 * top.getDbUnitsPerMicron():
        bars[(net, (box[0] + box[2]) // 2, dx)].append((box[1] + box[3]) // 2)
pads = collections.defaultdict(list)
for (net, x, size), heights in bars.items():
    heights.sort()
    if len(heights) % 3:
        fail(f"{net} pad bars at x {um(top, x)} do not come in threes")
    for index in range(1, len(heights), 3):
        pads[net].append((x, heights[index], size))
rows = []
for net in ("VDD", "VSS"):
    if not pads[net]:
        fail(f"no bump pads on {net}")
    columns = sorted({x for x, y, size in pads[net]})
    heights = sorted({y for x, y, size in pads[net]})
    steps = sorted({b - a for a, b in zip(columns, columns[1:])})
    over = sum(1 for x, y, size in pads[net]
               if any(overlaps((x - size // 2, y - size // 2, x + size // 2, y + size // 2), area)
                      for area in notches.values()))
    sizes = sorted({size for x, y, size in pads[net]})
    rows.append([net, str(len(pads[net])), ", ".join(um(top, size) for size in sizes),
                 f"{len(columns)}, x {um(top, columns[0])} to {um(top, columns[-1])} every "
                 + ", ".join(um(top, step) for step in steps),
                 ", ".join(um(top, y) for y in heights), str(over)])
table("Bump pads on M9 (um, pad centres)",
      ["net", "pads", "pad size", "columns", "rows at y", "over a notch"], rows)

# SIGNAL WIRE BY LAYER
# A path shape runs half a width past each end of its centreline.
def wire_by_layer(block):
    total = collections.Counter()
    for layer, box in wire_shapes(block):
        dx = box[2] - box[0]
        dy = box[3] - box[1]
        total[layer] += max(dx, dy) - min(dx, dy)
    return total


top_wire = wire_by_layer(top)
part_wire = wire_by_layer(part)
rows = [[layer, f"{top_wire[layer] / top.getDbUnitsPerMicron():,.0f}",
         f"{part_wire[layer] / part.getDbUnitsPerMicron():,.0f}"] for layer in LAYERS]
table("Signal wire by layer (um)", ["layer", "top", "one slice"], rows)

# Leave without Python's clean-up, in which SWIG reports every die area it handed out as
# a leak on standard output
sys.stdout.flush()
os._exit(0)
