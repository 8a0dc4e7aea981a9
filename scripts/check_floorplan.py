import argparse
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.abspath(sys.argv[0])))
parser = argparse.ArgumentParser(description="Holds a placed or routed hlu_slice and the flow's settings to the floorplan and scan targets.")
parser.add_argument("database", help="placed or routed database, such as build/hlu_slice/3_place.odb")
parser.add_argument("--alter", choices=["bank-orientation", "core-pin-south", "keepout", "chain"],
                    help="check a copy altered in memory, which must fail")
arguments = parser.parse_args()

failures = []


def check(passed, message):
    print(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


# flow settings, as make reads them
settings = {}
with open(os.path.join(root, "flow/hlu_slice.mk")) as file:
    for line in file:
        match = re.match(r"export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
with open(os.path.join(root, "signoff/hlu_slice.limits.toml"), "rb") as file:
    limits = tomllib.load(file)


def setting(name):
    if name not in settings:
        raise SystemExit(f"flow/hlu_slice.mk sets no {name}")
    return settings[name]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise SystemExit(f"no metal layer {name}")
    return int(match.group(1))


target_utilization = float(setting("SLICE_FLOOR_UTILIZATION"))
placed_utilization = float(setting("SLICE_FLOOR_PLACED_UTILIZATION"))
keepout = float(setting("SLICE_FLOOR_KEEPOUT"))
pin_side_keepout = float(setting("SLICE_FLOOR_PIN_SIDE_KEEPOUT"))
chain_count = int(setting("SLICE_SCAN_CHAINS"))
chain_limit = int(setting("SLICE_SCAN_MAX_LENGTH"))
top_layer = limits["routing"]["top_layer"]

check(target_utilization == 56, f"flow sizes the core for {target_utilization:g}% routed utilization, the specification's 56%")
check(keepout >= 2.0, f"bank keep-out {keepout} um, at least 2 um")
check(4.5 <= pin_side_keepout <= 6.0, f"bank keep-out on the pin side {pin_side_keepout} um, about 5 um")
check(chain_count == 16, f"{chain_count} scan chains set, 16 planned")
check(chain_limit <= 400, f"chain length limit {chain_limit}, at most 400")
for name in ("SLICE_ROUTE_SIGNAL_LAYERS", "SLICE_ROUTE_CLOCK_LAYERS"):
    low, high = (layer_number(layer) for layer in setting(name).split("-"))
    check(1 <= low and high <= layer_number(top_layer), f"{name} {setting(name)} within M1 to {top_layer}")
for name in ("SLICE_FLOOR_NORTH_PIN_LAYERS", "SLICE_FLOOR_SOUTH_PIN_LAYERS"):
    check(setting(name).split() == ["M3", "M5"], f"{name} {setting(name)}, M3 and M5")

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
banks = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
cells = [instance for instance in block.getInsts() if not instance.getMaster().isBlock()]


def microns(value):
    return value / dbu


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def signal_pin_box(instance):
    boxes = [terminal.getBBox() for terminal in instance.getITerms() if terminal.getSigType() not in ("POWER", "GROUND")]
    return min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)


def drives_through(net):
    # the instance behind a net, seen through buffers and inverters
    while net is not None:
        drivers = [terminal for terminal in net.getITerms() if terminal.isOutputSignal()]
        if not drivers:
            return None, net
        instance = drivers[0].getInst()
        master = instance.getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master):
            net = instance.findITerm("A").getNet()
            continue
        return instance, net
    return None, None


# altered copies, each of which the check must reject
west = sorted((bank for bank in banks if bank.getBBox().xMin() < (core.xMin() + core.xMax()) // 2), key=lambda bank: bank.getName())
if arguments.alter == "bank-orientation":
    x, y = west[0].getBBox().xMin(), west[0].getBBox().yMin()
    west[0].setPlacementStatus("PLACED")
    west[0].setOrient("R0")
    west[0].setLocation(x, y)
    west[0].setPlacementStatus("FIRM")
if arguments.alter == "core-pin-south":
    terminal = next(terminal for terminal in block.getBTerms() if terminal.getName().startswith("core_"))
    pin = terminal.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, x1, x2, height = box.getTechLayer(), box.xMin(), box.xMax(), box.yMax() - box.yMin()
    odb.dbBPin.destroy(pin)
    odb.dbBox.create(odb.dbBPin.create(terminal), layer, x1, die.yMin(), x2, die.yMin() + height)
if arguments.alter == "keepout":
    box = west[0].getBBox()
    victim = next(instance for instance in cells if instance.getMaster().getName().startswith("SDFH"))
    victim.setLocation(box.xMax() + int(0.5 * dbu), box.yMin() + int(5 * dbu))
if arguments.alter == "chain":
    flops = [instance for instance in cells if instance.getMaster().getName().startswith("SDFH")]
    flops[0].findITerm("SI").connect(flops[0].findITerm("QN").getNet())

# utilization of cells, taps and banks over the core
core_area = microns(core.dx()) * microns(core.dy())
used = sum(microns(instance.getMaster().getWidth()) * microns(instance.getMaster().getHeight()) for instance in block.getInsts())
utilization = 100 * used / core_area
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
if routed:
    check(abs(utilization - target_utilization) <= 2, f"routed utilization {utilization:.1f}%, near {target_utilization:g}%")
else:
    check(abs(utilization - placed_utilization) <= 3,
          f"placed utilization {utilization:.1f}%, near the placed aim of {placed_utilization:g}% for {target_utilization:g}% routed")
check(all(instance.isPlaced() for instance in block.getInsts()), "every instance placed")

# banks: two columns of four, inside the core, apart, pin edges facing the centre
middle = (core.xMin() + core.xMax()) / 2
check(len(banks) == 8, f"{len(banks)} banks of class BLOCK, 8 planned")
east = [bank for bank in banks if bank not in west]
check(len(west) == 4 and len(east) == 4, f"{len(west)} banks west of the centre and {len(east)} east")
for bank in banks:
    box = bank.getBBox()
    name = bank.getName()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    check(inside and bank.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} inside the core and fixed")
    others = [other.getBBox() for other in banks if other is not bank]
    check(not any(overlaps(other, box.xMin(), box.yMin(), box.xMax(), box.yMax()) for other in others), f"{name} overlaps no bank")
    low, high = signal_pin_box(bank)
    pin_side = "east" if (low + high) / 2 > (box.xMin() + box.xMax()) / 2 else "west"
    facing = pin_side == ("east" if bank in west else "west")
    check(facing, f"{name} has its pins on its {pin_side} edge, facing the centre")
    if bank in west:
        check(bank.getOrient() == "MY", f"{name} in the west column mirrored MY (is {bank.getOrient()})")

    # hard keep-out on every side, and a blockage on the pin side out to the pin-side keep-out
    margin = int(round(keepout * dbu)) - 1
    intruders = [cell.getName() for cell in cells
                 if overlaps(cell.getBBox(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)]
    check(not intruders, f"{name}: no cell within {keepout} um ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    rows = [row for row in block.getRows()
            if overlaps(row.getBBox(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)]
    check(not rows, f"{name}: no row within {keepout} um")
    band_near = int(round(keepout * dbu))
    band_far = int(round(pin_side_keepout * dbu)) - 1
    if pin_side == "east":
        band = (box.xMax() + band_near, box.yMin(), box.xMax() + band_far, box.yMax())
    else:
        band = (box.xMin() - band_far, box.yMin(), box.xMin() - band_near, box.yMax())
    covered = any(blockage.getBBox().xMin() <= band[0] and band[2] <= blockage.getBBox().xMax()
                  and blockage.getBBox().yMin() <= band[1] and band[3] <= blockage.getBBox().yMax()
                  for blockage in block.getBlockages())
    check(covered, f"{name}: placement blockage out to {pin_side_keepout} um on the pin side")

short_rows = [row.getName() for row in block.getRows() if microns(row.getBBox().dx()) < 14]
check(not short_rows, f"no row shorter than 14 um, where taps would be missing ({len(short_rows)} found)")

# pins: core link on the north edge, spine on the south edge, clock in the middle
north_layers = set(setting("SLICE_FLOOR_NORTH_PIN_LAYERS").split())
south_layers = set(setting("SLICE_FLOOR_SOUTH_PIN_LAYERS").split())
misplaced = []
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    north = terminal.getName().startswith("core_")
    boxes = [box for pin in terminal.getBPins() for box in pin.getBoxes()]
    good = bool(boxes)
    for box in boxes:
        edge = box.yMax() == die.yMax() if north else box.yMin() == die.yMin()
        layer = box.getTechLayer().getName()
        good = good and edge and layer in (north_layers if north else south_layers)
    if not good:
        misplaced.append(terminal.getName())
check(not misplaced, f"core_* pins on the north edge on M3/M5, spine pins on the south edge ({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")
clock_box = block.findBTerm("clk").getBPins()[0].getBoxes()[0]
clock_offset = microns(abs((clock_box.xMin() + clock_box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
check(clock_offset <= 0.05 * microns(die.dx()), f"clk {clock_offset:.2f} um from the middle of the south edge")

# scan chains, traced from scan_out back to scan_in through buffers and inverters
flops = [instance for instance in cells if instance.getMaster().getName().startswith(("SDF", "DFF"))]
unscanned = [flop.getName() for flop in flops if not flop.getMaster().getName().startswith("SDFH")]
check(not unscanned, f"every flop is a scan flop ({len(unscanned)} plain flops)")
chain_outputs = sorted((terminal for terminal in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", terminal.getName())),
                       key=lambda terminal: int(re.findall(r"\d+", terminal.getName())[0]))
check(len(chain_outputs) == chain_count, f"{len(chain_outputs)} scan_out ports for {chain_count} chains")
visited = set()
for terminal in chain_outputs:
    number = re.findall(r"\d+", terminal.getName())[0]
    length = 0
    instance, net = drives_through(terminal.getNet())
    reached = None
    while instance is not None and instance.getMaster().getName().startswith("SDFH") and length <= len(flops):
        if instance.getName() in visited:
            break
        visited.add(instance.getName())
        length += 1
        instance, net = drives_through(instance.findITerm("SI").getNet())
    if instance is None and net is not None:
        reached = [port.getName() for port in net.getBTerms()]
    whole = reached == [f"scan_in[{number}]"]
    check(whole and length <= chain_limit, f"chain {number}: {length} flops from scan_in[{number}] to scan_out[{number}]"
                                           f"{'' if whole else ', broken'}")
check(len(visited) == len(flops), f"{len(visited)} of {len(flops)} flops on the chains")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
sys.exit(1 if failures else 0)
