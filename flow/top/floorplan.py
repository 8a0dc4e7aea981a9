import math
import os
import re

import odb
from openroad import Design, Tech

environment = os.environ
build = environment["TOP_BUILD"]
slice_name = environment["TOP_SLICE"]
channel = float(environment["TOP_CHANNEL"])
end_margin = float(environment["TOP_END_MARGIN"])
north_strip = float(environment["TOP_NORTH_STRIP"])
spine = float(environment["TOP_SPINE"])
spine_gap = float(environment["TOP_SPINE_GAP"])
keepout = float(environment["TOP_SLICE_KEEPOUT"])

site_width = 0.054
row_height = 0.27
margin_x = 8 * site_width
margin_y = row_height
pin_length = 0.3

# A slice origin on this grid keeps its M3 and M5 pins on the top's tracks and its rows on the top's sites.
slice_grid = 0.432

tech = Tech()
tech.readLef(environment["TOP_TECH_LEF"])
for lef in environment["TOP_CELL_LEFS"].split():
    tech.readLef(lef)
tech.readLef(environment["TOP_SLICE_LEF"])
design = Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(f"{build}/1_synth.v")
design.link(environment["TOP_DESIGN"])
block = design.getBlock()
technology = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def microns(value):
    return value / dbu


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# slices, by their position in the generate loop
slices = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getName() != slice_name:
        continue
    if not master.isBlock():
        raise SystemExit(f"{slice_name} is not a block in its LEF")
    found = re.findall(r"gen_slice\\?\[(\d+)\\?\]", instance.getName())
    if not found:
        raise SystemExit(f"no slice number in {instance.getName()}")
    slices[int(found[0])] = instance
if sorted(slices) != list(range(8)):
    raise SystemExit(f"slice numbers {sorted(slices)} are not 0 to 7")
slice_master = slices[0].getMaster()
slice_width = microns(slice_master.getWidth())
slice_height = microns(slice_master.getHeight())

# strip: spine and gap, the slice row, the port buffer strip
slice_pitch = snap_up(slice_width + channel, slice_grid)
first_x = snap_up(end_margin, slice_grid)
slice_y = margin_y + snap_up(spine + spine_gap - margin_y, row_height)
die_width = snap_up(first_x + 7 * slice_pitch + slice_width + end_margin, site_width)
die_height = snap_up(slice_y + slice_height + north_strip, row_height)
core_width = math.floor((die_width - 2 * margin_x) / site_width + 1e-9) * site_width
core_height = math.floor((die_height - 2 * margin_y) / row_height + 1e-9) * row_height

die = odb.Rect(0, 0, to_dbu(die_width), to_dbu(die_height))
core = odb.Rect(to_dbu(margin_x), to_dbu(margin_y), to_dbu(margin_x + core_width), to_dbu(margin_y + core_height))
floorplan = design.getFloorplan()
floorplan.initFloorplan(die, core, floorplan.findSite("asap7sc7p5t"))
design.evalTclString(f"source {environment['TOP_ASAP7']}/openRoad/make_tracks.tcl")
print(f"slice {slice_width:.3f} x {slice_height:.3f} um, pitch {slice_pitch:.3f} um,"
      f" channel {slice_pitch - slice_width:.3f} um")
print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")

for number, instance in sorted(slices.items()):
    x = to_dbu(first_x + number * slice_pitch)
    y = to_dbu(slice_y)
    instance.setOrient("R0")
    instance.setLocation(x, y)
    instance.setPlacementStatus("FIRM")
    print(f"slice {number}: {instance.getName()} R0 at ({microns(x):.3f}, {microns(y):.3f}),"
          f" north edge {die_height - slice_y - slice_height:.3f} um below the die's")

# Rows stay only in the spine and the port buffer strip; the channels between slices carry no cells.
band_low = to_dbu(slice_y - keepout)
band_high = to_dbu(slice_y + slice_height + keepout)
removed = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() > band_low and box.yMin() < band_high:
        odb.dbRow.destroy(row)
        removed += 1
rows = list(block.getRows())
spine_rows = sum(1 for row in rows if row.getBBox().yMax() <= band_low)
print(f"rows: {spine_rows} in the spine, {len(rows) - spine_rows} in the north strip, {removed} removed beside the slices")

# the placement rules that the rest of the flow relies on
north_gap = die_height - slice_y - slice_height
channels = [slice_pitch - slice_width] * 7 + [first_x, die_width - first_x - 7 * slice_pitch - slice_width]
if not 3.0 <= north_gap <= 5.0:
    raise SystemExit(f"north strip {north_gap:.3f} um, outside 3 to 5 um")
if max(channels) > 10.0 or min(channels) < 2 * keepout:
    raise SystemExit(f"channels and ends {min(channels):.3f} to {max(channels):.3f} um, outside {2 * keepout} to 10 um")
for instance in slices.values():
    box = instance.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    if not inside:
        raise SystemExit(f"{instance.getName()} lies outside the core")
    if (box.xMin() % to_dbu(slice_grid)) or ((box.yMin() - core.yMin()) % to_dbu(row_height)):
        raise SystemExit(f"{instance.getName()} is off the track and row grid")


# pins
layers = {name: technology.findLayer(name) for name in ("M3", "M4", "M5", "M6")}
tracks = {}
for name, layer in layers.items():
    grid = block.findTrackGrid(layer)
    tracks[name] = sorted(set(grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()))
taken = {}


def is_free(layer_name, edge, position):
    pitch = tracks[layer_name][1] - tracks[layer_name][0]
    return all(abs(position - other) >= 2 * pitch for other in taken.get((layer_name, edge), []))


def free_track(layer_name, edge, target, low, high):
    candidates = [position for position in tracks[layer_name] if low <= position <= high]
    for position in sorted(candidates, key=lambda candidate: abs(candidate - target)):
        if is_free(layer_name, edge, position):
            return position
    raise SystemExit(f"no free {layer_name} track near {microns(target):.3f} um")


def place_pin(terminal, layer, position, edge, width):
    half = width // 2
    if edge == "north":
        box = (position - half, die.yMax() - to_dbu(pin_length), position + half, die.yMax())
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + to_dbu(pin_length))
    else:
        box = (die.xMin(), position - half, die.xMin() + to_dbu(pin_length), position + half)
    pin = odb.dbBPin.create(terminal)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    taken.setdefault((layer.getName(), edge), []).append(position)


def slice_pin(terminal):
    shapes = [(box.getTechLayer(), box) for pin in terminal.getMPins() for box in pin.getGeometry()]
    if len(shapes) != 1:
        raise SystemExit(f"{slice_name} pin {terminal.getName()} has {len(shapes)} shapes")
    return shapes[0]


def port_of(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    ports = list(net.getBTerms())
    return ports[0] if len(ports) == 1 else None


# Each core-link port lies straight above its slice pin, on the same layer, so its buffer sits between.
# Each slice's own scan ports lie straight below its scan pins.
aligned = {"north": 0, "south": 0}
for number, instance in sorted(slices.items()):
    origin_x = instance.getBBox().xMin()
    for iterm in instance.getITerms():
        master_terminal = iterm.getMTerm()
        if master_terminal.getSigType() != "SIGNAL":
            continue
        name = master_terminal.getName()
        layer, box = slice_pin(master_terminal)
        port = port_of(iterm)
        if name.startswith("core_"):
            if box.yMax() != slice_master.getHeight():
                raise SystemExit(f"{slice_name} pin {name} is not on its north edge")
            if port is None:
                raise SystemExit(f"{instance.getName()}/{name} reaches no single top port")
            edge = "north"
        elif name.startswith("scan_in") or name.startswith("scan_out"):
            if box.yMin() != 0:
                raise SystemExit(f"{slice_name} pin {name} is not on its south edge")
            if port is None:
                raise SystemExit(f"{instance.getName()}/{name} reaches no single top port")
            edge = "south"
        else:
            continue
        place_pin(port, layer, origin_x + (box.xMin() + box.xMax()) // 2, edge, box.xMax() - box.xMin())
        aligned[edge] += 1

# clock, reset and scan enable in the middle of the south edge, where the clock trunk starts
middle = die.xMax() // 2
shared = [block.findBTerm(name) for name in ("clk", "rst_n", "scan_en")]
for index, terminal in enumerate(shared):
    layer = layers["M5"]
    target = middle + (index - 1) * to_dbu(0.48)
    place_pin(terminal, layer, free_track("M5", "south", target, core.xMin(), core.xMax()), "south", layer.getWidth())


def bus(terminal):
    match = re.fullmatch(r"(.*)\[(\d+)\]", terminal.getName())
    if match:
        return match.group(1), int(match.group(2))
    return terminal.getName(), 0


def placed(terminal):
    return bool(list(terminal.getBPins()))


# The top's own chains are stitched by placement into stripes of equal flop count from west to
# east, and a chain's last flop drives its scan_out, which keeps a functional budget. So each
# chain's pins stand under the expected middle of its stripe: a spine stage's flops lie along the
# spine under its slice, and the rest of the top's flops at the west end.
chain_count = int(environment["TOP_SCAN_CHAINS"])
first_chain = int(environment["TOP_SCAN_FIRST"])
west_x = slices[0].getBBox().xMin() + to_dbu(0.3 * slice_width)
expected = []
for instance in block.getInsts():
    if instance.getMaster().isBlock() or not instance.getMaster().getName().startswith("DFF"):
        continue
    found = re.match(r"gen_spine\\?\[(\d+)\\?\]", instance.getName())
    if found:
        box = slices[int(found.group(1))].getBBox()
        expected.append((box.xMin() + box.xMax()) // 2)
    else:
        expected.append(west_x // 2)
expected.sort()
stripe = -(-len(expected) // chain_count)
for chain in range(first_chain, first_chain + chain_count):
    members = expected[(chain - first_chain) * stripe:(chain - first_chain + 1) * stripe]
    target = sum(members) // len(members)
    for offset, name in enumerate(("scan_in", "scan_out")):
        terminal = block.findBTerm(f"{name}[{chain}]")
        if terminal is None or placed(terminal):
            raise SystemExit(f"{name}[{chain}] is missing or placed twice")
        layer_name = ("M3", "M5")[offset]
        position = free_track(layer_name, "south", target, core.xMin(), core.xMax())
        place_pin(terminal, layers[layer_name], position, "south", layers[layer_name].getWidth())
own_scan = list(range(2 * chain_count))

# dispatch link on the west edge, beside the spine where the decoder sits
dispatch = sorted((bus(terminal)[0], bus(terminal)[1], terminal) for terminal in block.getBTerms()
                  if not placed(terminal) and terminal.getName().startswith("disp_"))
low, high = core.yMin(), slices[0].getBBox().yMin() - to_dbu(keepout)
for index, (_, _, terminal) in enumerate(dispatch):
    name = ("M4", "M6")[index % 2]
    target = low + (index + 0.5) * (high - low) // len(dispatch)
    place_pin(terminal, layers[name], free_track(name, "west", target, low, high), "west", layers[name].getWidth())

print(f"north edge: {aligned['north']} core-link pins above their slice pins")
print(f"south edge: {aligned['south']} slice scan pins below their slice pins, {len(own_scan)} of the top's own,"
      f" clk, rst_n and scan_en in the middle")
print(f"west edge: {len(dispatch)} dispatch pins over {microns(high - low):.1f} um")
unplaced = [terminal.getName() for terminal in block.getBTerms() if not placed(terminal)]
if unplaced:
    raise SystemExit(f"{len(unplaced)} pins left unplaced: {unplaced[:5]}")
for (name, edge), positions in sorted(taken.items()):
    pitch = tracks[name][1] - tracks[name][0]
    ordered = sorted(positions)
    closest = min([b - a for a, b in zip(ordered, ordered[1:])], default=0)
    if len(positions) > 1 and closest < 2 * pitch:
        raise SystemExit(f"{edge} edge {name} pins only {microns(closest):.3f} um apart")
    print(f"{edge} edge {name}: {len(positions)} pins, closest {microns(closest):.3f} um apart")

design.writeDb(f"{build}/2_1_floorplan.odb")
