import argparse
import bisect
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--lane", default="u_lane1")
parser.add_argument("--guide", help="route.guide of the same run")
parser.add_argument("--step", type=float, default=0.5, help="sample step across the band (um)")
parser.add_argument("--bin", type=float, default=4.0, help="width of a profile row (um)")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"cannot read {args.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def where(box):
    return f"({um(box.xCenter()):.1f}, {um(box.yCenter()):.1f})"


# PARTITIONS AND MACROS
lanes = {}
fifos = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "pcs_lane":
        lanes[inst.getName()] = inst
    elif master == "fakeregfile_128x64":
        fifos[inst.getName()] = inst
if args.lane not in lanes or len(fifos) != 4:
    sys.exit(f"expected {args.lane} and four FIFOs, found {sorted(lanes)} and {sorted(fifos)}")

lane_box = lanes[args.lane].getBBox()
band_bottom = max(inst.getBBox().yMax() for inst in lanes.values())
band_top = block.getCoreArea().yMax()
print(f"band: y {um(band_bottom):.3f} to {um(band_top):.3f} um")
for name, inst in sorted(lanes.items()) + sorted(fifos.items()):
    box = inst.getBBox()
    print(f"{name}: x {um(box.xMin()):.3f} to {um(box.xMax()):.3f}, "
          f"y {um(box.yMin()):.3f} to {um(box.yMax()):.3f}, {inst.getOrient()}")


def overlaps(box, x_low, y_low, x_high, y_high):
    return box.xMin() < x_high and box.xMax() > x_low and box.yMin() < y_high and box.yMax() > y_low


def centre_length(box):
    return max(box.dx(), box.dy()) - min(box.dx(), box.dy())


# WIRE SEGMENTS
segments = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isSegment():
                segments[net].append((shape.shape.getTechLayer().getName(), shape.shape.getBox()))
if not segments:
    sys.exit("no routed wire in the database")


# NETS OVER THE LANE
def pins(net):
    driver = None
    loads = []
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        entry = (name, iterm.getInst().getMaster().getName(), iterm.getBBox())
        if iterm.isOutputSignal():
            driver = entry
        elif iterm.isInputSignal():
            loads.append(entry)
    for bterm in net.getBTerms():
        entry = (bterm.getName(), "port", bterm.getBBox())
        if bterm.getIoType() == "INPUT":
            driver = entry
        else:
            loads.append(entry)
    return driver, loads


lane_limits = (lane_box.xMin(), lane_box.yMin(), lane_box.xMax(), lane_box.yMax())
bundle = []
for net, wires in segments.items():
    over = [(layer, box) for layer, box in wires
            if layer in ("M6", "M7") and overlaps(box, *lane_limits)]
    if not any(layer == "M7" for layer, _ in over):
        continue
    bundle.append((net, wires, over))
bundle.sort(key=lambda item: -sum(centre_length(b) for layer, b in item[2] if layer == "M7"))

print(f"\nnets with M7 over {args.lane}: {len(bundle)}")
totals = collections.Counter()
straddling = collections.Counter()
for net, wires, over in bundle:
    length = collections.Counter()
    for layer, box in wires:
        length[layer] += um(centre_length(box))
    over_length = collections.Counter()
    for layer, box in over:
        over_length[layer] += um(centre_length(box))
    totals.update({f"{layer} over lane": value for layer, value in over_length.items()})
    totals.update({f"{layer} in all": value for layer, value in length.items()})
    lowest = min(box.yMin() for _, box in over)
    m6_low = [box for layer, box in over if layer == "M6" and box.yMax() <= band_bottom]
    jog = (f"M6 x {um(min(b.xMin() for b in m6_low)):.1f} to {um(max(b.xMax() for b in m6_low)):.1f}"
           if m6_low else "no M6 below the band")
    driver, loads = pins(net)
    xs = [um(entry[2].xCenter()) for entry in loads + ([driver] if driver else [])]
    print(f"{net.getName()}  {net.getSigType()}  down to y {um(lowest):.1f}, {jog}")
    print("  length " + ", ".join(f"{layer} {length[layer]:.1f}" for layer in sorted(length))
          + f" um; over the lane M6 {over_length['M6']:.1f}, M7 {over_length['M7']:.1f} um")
    if driver:
        print(f"  driver {driver[0]} ({driver[1]}) at {where(driver[2])}")
    else:
        print("  driver none")
    crossed = [name.split(".")[1] for name, inst in sorted(fifos.items())
               if min(xs) < um(inst.getBBox().xMin()) and max(xs) > um(inst.getBBox().xMax())]
    for name in crossed:
        straddling[name] += 1
    print(f"  {len(loads)} loads, pins from x {min(xs):.1f} to {max(xs):.1f} um"
          + (", across " + " and ".join(crossed) if crossed else ""))
    for name, master, box in loads[:4]:
        print(f"    {name} ({master}) at {where(box)}")
    if len(loads) > 4:
        print(f"    and {len(loads) - 4} more")
print("total: " + ", ".join(f"{key} {value:.1f} um" for key, value in sorted(totals.items())))
print("pins on both sides of a FIFO: " + ", ".join(f"{name} {count}" for name, count in sorted(straddling.items())))
print("nets by type: " + ", ".join(f"{kind} {count}" for kind, count in
                                   sorted(collections.Counter(net.getSigType() for net, _, _ in bundle).items())))

# GLOBAL-ROUTE GUIDES
if args.guide:
    names = {net.getName() for net, _, _ in bundle}
    planned = set()
    current = None
    with open(args.guide) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                current = fields[0]
            elif len(fields) == 5 and current in names and fields[4] in ("M6", "M7"):
                x_low, y_low, x_high, y_high = (int(value) for value in fields[:4])
                if y_low < band_bottom and x_high > lane_box.xMin() and x_low < lane_box.xMax():
                    planned.add(current)
    print(f"\nguides below the band over {args.lane} on M6 or M7: {len(planned)} of {len(names)} nets")

# HORIZONTAL TRACKS ACROSS THE BAND
# A wire can cross a row of the band only on a track that no supply shape, stack pad or macro
# obstruction closes anywhere along the row. A shape closes the tracks within half a wire width
# plus one spacing of it.
tech = db.getTech()
horizontal = ["M2", "M4", "M6"]
tracks = {}
reach = {}
for name in horizontal:
    layer = tech.findLayer(name)
    grid = block.findTrackGrid(layer)
    if grid is None or layer.getDirection() != "HORIZONTAL":
        sys.exit(f"no horizontal track grid on {name}")
    tracks[name] = [y for y in grid.getGridY() if band_bottom <= y <= band_top]
    reach[name] = layer.getWidth() // 2 + layer.getSpacing()

closures = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                shapes = [(part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                           part.xMax() + x, part.yMax() + y) for part in via.getBoxes()]
            else:
                shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            for name, x_low, y_low, x_high, y_high in shapes:
                if name in tracks and y_high >= band_bottom:
                    closures[name].append((x_low, y_low, x_high, y_high))
for inst in fifos.values():
    box = inst.getBBox()
    orientation = inst.getOrient()
    if orientation not in ("R0", "MY"):
        sys.exit(f"{inst.getName()} stands {orientation}, only R0 and MY are handled")
    for obstruction in inst.getMaster().getObstructions():
        layer = obstruction.getTechLayer()
        if layer is None or layer.getName() not in tracks:
            continue
        if orientation == "R0":
            x_low, x_high = box.xMin() + obstruction.xMin(), box.xMin() + obstruction.xMax()
        else:
            x_low, x_high = box.xMax() - obstruction.xMax(), box.xMax() - obstruction.xMin()
        closures[layer.getName()].append(
            (x_low, box.yMin() + obstruction.yMin(), x_high, box.yMin() + obstruction.yMax()))
if not closures["M6"]:
    sys.exit("no supply shape on M6 in the band")

signal_spans = collections.defaultdict(list)
for net, wires in segments.items():
    for layer, box in wires:
        if layer in tracks and box.yMin() >= band_bottom and box.dx() >= box.dy():
            signal_spans[layer].append((box.xMin(), box.xMax()))

step = int(args.step * dbu)
width = int(args.bin * dbu)
die = block.getDieArea()
print(f"\nhorizontal tracks across the band, rows of {args.bin:g} um: open through the row / "
      f"most signal wires at one x (every {args.step:g} um)")
print("x from (um)  " + "  ".join(f"{name:>11s}" for name in horizontal) + "   free")
rows = []
for start in range(die.xMin(), die.xMax(), width):
    end = min(start + width, die.xMax())
    counts = {}
    for name in horizontal:
        closed = set()
        for x_low, y_low, x_high, y_high in closures[name]:
            if x_low - reach[name] < end and x_high + reach[name] > start:
                low = bisect.bisect_right(tracks[name], y_low - reach[name])
                high = bisect.bisect_left(tracks[name], y_high + reach[name])
                closed.update(range(low, high))
        spans = signal_spans[name]
        taken = max(sum(1 for x_low, x_high in spans if x_low < x < x_high)
                    for x in range(start + step // 2, end, step))
        counts[name] = (len(tracks[name]) - len(closed), taken)
    free = sum(open_ - taken for open_, taken in counts.values())
    print(f"{um(start):10.1f}  " + "  ".join(f"{counts[name][0]:5d} /{counts[name][1]:4d}"
                                             for name in horizontal) + f"  {free:5d}")
