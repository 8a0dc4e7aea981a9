import math
import os
import re

import odb
from openroad import Design, Tech

environment = os.environ
build = environment["SLICE_BUILD"]
keepout = float(environment["SLICE_FLOOR_KEEPOUT"])
pin_side_keepout = float(environment["SLICE_FLOOR_PIN_SIDE_KEEPOUT"])
utilization = float(environment["SLICE_FLOOR_UTILIZATION"]) / 100
placed_utilization = float(environment["SLICE_FLOOR_PLACED_UTILIZATION"]) / 100

# The core is sized from the area of the routed slice (cells, taps and macros), measured on
# the frozen RTL, at the target utilization. Placement grows the scan netlist by about 2%.
routed_area = float(environment["SLICE_FLOOR_ROUTED_AREA"])
die_limit = float(environment["SLICE_FLOOR_DIE_LIMIT"])
growth_placed = 1.02

north_strip = 10.0
margin_x = 1.08
margin_y = 2.16
pin_length = 0.3
tap_area = 0.108 * 0.27
tap_distance = float(environment["SLICE_TAP_DISTANCE"])

os.makedirs(f"{build}/logs", exist_ok=True)
summary = open(f"{build}/logs/2_1_floorplan.rpt", "w")


def report(line):
    print(line)
    summary.write(line + "\n")


tech = Tech()
tech.readLef(environment["SLICE_TECH_LEF"])
for lef in environment["SLICE_CELL_LEFS"].split():
    tech.readLef(lef)
tech.readLef(environment["SLICE_SRAM_LEF"])
design = Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(f"{build}/1_synth.v")
design.link(environment["SLICE_DESIGN"])
block = design.getBlock()
database = tech.getDB()
technology = database.getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def microns(value):
    return value / dbu


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


# area of the netlist, with every flop as its scan twin
banks = []
cell_area = 0.0
scan_area = 0.0
flops = 0
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        banks.append(instance)
        continue
    cell_area += area(master)
    if master.getName().startswith("DFFHQN"):
        twin = database.findMaster(master.getName().replace("DFFHQN", "SDFH"))
        if twin is None:
            raise SystemExit(f"no scan twin for {master.getName()}")
        scan_area += area(twin) - area(master)
        flops += 1
if len(banks) != 8:
    raise SystemExit(f"expected 8 banks of class BLOCK, found {len(banks)}")
bank_master = banks[0].getMaster()
bank_width = microns(bank_master.getWidth())
bank_height = microns(bank_master.getHeight())
macro_area = sum(area(bank.getMaster()) for bank in banks)

# Bank origins sit on rows and on the M4 pin tracks, so the bank pitch is a multiple of both.
row_height = 0.27
site_width = 0.054
m4_pitch = 0.048
stack_grid = 4.32
bank_pitch = snap_up(bank_height + 2 * keepout, stack_grid)
core_height = snap_up(3 * bank_pitch + bank_height + keepout + north_strip, row_height)

# Core width from the measured routed area, rounded down to a site, so that the die keeps
# within its limit; the utilization then reads a little above the target before rounding.
core_width = math.floor(routed_area / utilization / core_height / site_width + 1e-9) * site_width
rows = core_height / row_height
taps = rows * (core_width / (2 * tap_distance) + 2) * tap_area


# An M5 strap pair that ends over a bank's supply pin gets no via there, so the width grows
# by whole sites until every strap pair over the east column clears the pin ends.
def straps_clear(width):
    strap_pitch = float(environment["SLICE_PDN_M5_PITCH"])
    strap_pair = 2 * float(environment["SLICE_PDN_M5_WIDTH"]) + float(environment["SLICE_PDN_M5_SPACING"])
    pin_ends = [0.048, bank_width - 0.048, width - bank_width + 0.048, width - 0.048]
    strap = float(environment["SLICE_PDN_M5_OFFSET"])
    while strap < width:
        if any(strap - 0.05 < end < strap + strap_pair + 0.05 for end in pin_ends):
            return False
        strap += strap_pitch
    return True


while not straps_clear(core_width):
    core_width = round(core_width - site_width, 3)
central_width = core_width - 2 * (bank_width + pin_side_keepout)
if central_width < 40:
    raise SystemExit(f"central column only {central_width:.1f} um wide")

core_area = core_width * core_height
placed_estimate = ((cell_area + scan_area) * growth_placed + macro_area + taps) / core_area
report(f"netlist cells {cell_area:.1f} um2, scan swap adds {scan_area:.1f} um2 for {flops} flops")
report(f"banks {macro_area:.1f} um2, taps about {taps:.1f} um2")
report(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")
report(f"utilization estimate: synthesized {(cell_area + macro_area) / core_area:.1%},"
      f" placed {placed_estimate:.1%} (target {placed_utilization:.0%}),"
      f" routed {routed_area / core_area:.2%} (target {utilization:.0%})")

core = odb.Rect(to_dbu(margin_x), to_dbu(margin_y),
                to_dbu(margin_x + core_width), to_dbu(margin_y + core_height))
die = odb.Rect(0, 0, to_dbu(core_width + 2 * margin_x), to_dbu(core_height + 2 * margin_y))
floorplan = design.getFloorplan()
floorplan.initFloorplan(die, core, floorplan.findSite("asap7sc7p5t"))
design.evalTclString(f"source {environment['ASAP7']}/openRoad/make_tracks.tcl")
die_area = microns(die.dx()) * microns(die.dy())
report(f"die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, {die_area:.1f} um2")
if die_area > die_limit:
    raise SystemExit(f"die {die_area:.1f} um2 over its limit of {die_limit:.0f} um2")


# banks: two columns of four, pin edges facing the centre
def pin_edge(master):
    low, high = math.inf, -math.inf
    for terminal in master.getMTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getMPins():
            for box in pin.getGeometry():
                low = min(low, box.xMin())
                high = max(high, box.xMax())
    if high <= master.getWidth() // 4:
        return "west"
    if low >= 3 * master.getWidth() // 4:
        return "east"
    raise SystemExit(f"{master.getName()} has signal pins on more than one side edge")


def bank_number(instance):
    found = re.findall(r"\[(\d+)\\?\]", instance.getName())
    if not found:
        raise SystemExit(f"no bank number in {instance.getName()}")
    return int(found[0])


by_number = {bank_number(bank): bank for bank in banks}
if sorted(by_number) != list(range(8)):
    raise SystemExit(f"bank numbers {sorted(by_number)} are not 0 to 7")
facing = pin_edge(bank_master)
orientation = {"west": "MY" if facing == "west" else "R0",
               "east": "R0" if facing == "west" else "MY"}
for number, bank in sorted(by_number.items()):
    column = "west" if number < 4 else "east"
    slot = 3 - number % 4
    x = core.xMin() if column == "west" else core.xMax() - bank_master.getWidth()
    y = core.yMin() + slot * to_dbu(bank_pitch)
    bank.setOrient(orientation[column])
    bank.setLocation(x, y)
    bank.setPlacementStatus("FIRM")
    report(f"bank {number}: {bank.getName()} {column} column, slot {slot} from the south,"
          f" {orientation[column]} at ({microns(x):.3f}, {microns(y):.3f})")

# illegal bank placement stops the flow
boxes = [bank.getBBox() for bank in banks]
for index, box in enumerate(boxes):
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    if not inside:
        raise SystemExit(f"{banks[index].getName()} lies outside the core")
    if box.yMin() % to_dbu(m4_pitch) or (box.yMin() - core.yMin()) % to_dbu(row_height):
        raise SystemExit(f"{banks[index].getName()} is off the row and M4 track grid")
    for other in boxes[index + 1:]:
        if box.xMin() < other.xMax() + to_dbu(2 * keepout) and other.xMin() < box.xMax() + to_dbu(2 * keepout) \
                and box.yMin() < other.yMax() + to_dbu(2 * keepout) and other.yMin() < box.yMax() + to_dbu(2 * keepout):
            raise SystemExit(f"{banks[index].getName()} is within two keep-outs of another bank")

# Ordinary logic stays out of the band beside the pins; hold buffers may go there later.
for bank in banks:
    box = bank.getBBox()
    west = box.xMin() == core.xMin()
    if west:
        x1, x2 = box.xMax() + to_dbu(keepout), box.xMax() + to_dbu(pin_side_keepout)
    else:
        x1, x2 = box.xMin() - to_dbu(pin_side_keepout), box.xMin() - to_dbu(keepout)
    blockage = odb.dbBlockage.create(block, x1, box.yMin() - to_dbu(keepout), x2, box.yMax() + to_dbu(keepout))
    blockage.setSoft()


# pins
def bus(terminal):
    match = re.fullmatch(r"(.*)\[(\d+)\]", terminal.getName())
    if match:
        return match.group(1), int(match.group(2))
    return terminal.getName(), None


widths = {}
for terminal in block.getBTerms():
    base, index = bus(terminal)
    widths[base] = max(widths.get(base, 0), (index or 0) + 1)

# Core link buses that split into eight pixels sit over their pixel's bank column,
# pixels 0 to 3 over the west banks; the link's control signals take the middle.
pixels = {pixel: [] for pixel in range(8)}
control = []
for terminal in block.getBTerms():
    base, index = bus(terminal)
    if not base.startswith("core_"):
        continue
    if index is not None and widths[base] % 8 == 0 and widths[base] >= 8:
        lane_width = widths[base] // 8
        pixels[index // lane_width].append(((index % lane_width) / lane_width, base, terminal))
    else:
        control.append((base, index or 0, terminal))
north = []
for pixel in range(4):
    north += [entry[2] for entry in sorted(pixels[pixel], key=lambda entry: entry[:2])]
north += [entry[2] for entry in sorted(control, key=lambda entry: entry[:2])]
for pixel in range(4, 8):
    north += [entry[2] for entry in sorted(pixels[pixel], key=lambda entry: entry[:2])]

# Spine pins in the central column: scan chains spread out, clock in the middle.
scan_pairs = {}
spine_west, spine_east = [], []
for terminal in block.getBTerms():
    base, index = bus(terminal)
    if base.startswith("core_") or base == "clk":
        continue
    if base in ("scan_in", "scan_out"):
        scan_pairs.setdefault(index, []).append(terminal)
    elif base.startswith("bist_"):
        spine_east.append((base, index or 0, terminal))
    else:
        spine_west.append((base, index or 0, terminal))
chains = sorted(scan_pairs)
half = len(chains) // 2
south = [terminal for chain in chains[:half] for terminal in sorted(scan_pairs[chain], key=lambda t: t.getName())]
south += [entry[2] for entry in sorted(spine_west, key=lambda entry: entry[:2])]
south += [entry[2] for entry in sorted(spine_east, key=lambda entry: entry[:2])]
south += [terminal for chain in chains[half:] for terminal in sorted(scan_pairs[chain], key=lambda t: t.getName())]

layers = {name: technology.findLayer(name) for name in ("M3", "M5")}
tracks = {}
for name, layer in layers.items():
    grid = block.findTrackGrid(layer)
    tracks[name] = sorted(set(grid.getGridX()))

# M5 tracks under the power straps are left free
m5_straps = []
strap_width = to_dbu(float(environment["SLICE_PDN_M5_WIDTH"]))
strap_pair = 2 * strap_width + to_dbu(float(environment["SLICE_PDN_M5_SPACING"]))
strap = core.xMin() + to_dbu(float(environment["SLICE_PDN_M5_OFFSET"]))
while strap < core.xMax():
    m5_straps.append((strap - to_dbu(0.1), strap + strap_pair + to_dbu(0.1)))
    strap += to_dbu(float(environment["SLICE_PDN_M5_PITCH"]))

taken = {name: set() for name in layers}


def free_track(layer_name, target):
    candidates = tracks[layer_name]
    start = min(range(len(candidates)), key=lambda index: abs(candidates[index] - target))
    for step in range(len(candidates)):
        for index in (start - step, start + step):
            if not 0 <= index < len(candidates):
                continue
            x = candidates[index]
            if x in taken[layer_name] or x - 1 in taken[layer_name] or x + 1 in taken[layer_name]:
                continue
            neighbours = [t for t in taken[layer_name] if abs(t - x) < 2 * (candidates[1] - candidates[0])]
            if neighbours:
                continue
            if layer_name == "M5" and any(low <= x <= high for low, high in m5_straps):
                continue
            if not core.xMin() <= x <= core.xMax():
                continue
            taken[layer_name].add(x)
            return x
    raise SystemExit(f"no free {layer_name} track near {microns(target):.3f} um")


def place_pin(terminal, layer_name, x, edge):
    layer = layers[layer_name]
    width = layer.getWidth()
    if edge == "north":
        y1, y2 = die.yMax() - to_dbu(pin_length), die.yMax()
    else:
        y1, y2 = die.yMin(), die.yMin() + to_dbu(pin_length)
    pin = odb.dbBPin.create(terminal)
    odb.dbBox.create(pin, layer, x - width // 2, y1, x + width // 2, y2)
    pin.setPlacementStatus("FIRM")


clock = block.findBTerm("clk")
middle = (core.xMin() + core.xMax()) // 2
place_pin(clock, "M5", free_track("M5", middle), "south")

span_low, span_high = core.xMin(), core.xMax()
for index, terminal in enumerate(north):
    layer_name = ("M3", "M5")[index % 2]
    target = span_low + (index + 0.5) * (span_high - span_low) / len(north)
    place_pin(terminal, layer_name, free_track(layer_name, target), "north")

central_low = core.xMin() + to_dbu(bank_width + pin_side_keepout)
central_high = core.xMax() - to_dbu(bank_width + pin_side_keepout)
for index, terminal in enumerate(south):
    layer_name = ("M3", "M5")[index % 2]
    target = central_low + (index + 0.5) * (central_high - central_low) / len(south)
    place_pin(terminal, layer_name, free_track(layer_name, target), "south")

edge = microns(span_high - span_low)
report(f"north edge: {len(north)} core link pins over {edge:.3f} um on M3 and M5,"
      f" {len(north) / edge:.2f} pins/um; capacity at one pin per two tracks:"
      f" M3 {int(edge / 0.072)}, M5 {int(edge / 0.096)} less straps")
report(f"south edge: {len(south) + 1} spine pins over {microns(central_high - central_low):.3f} um")
unplaced = [terminal.getName() for terminal in block.getBTerms() if not terminal.getBPins()]
if unplaced:
    raise SystemExit(f"pins left unplaced: {unplaced[:5]}")

summary.close()
design.writeDb(f"{build}/2_1_floorplan.odb")
