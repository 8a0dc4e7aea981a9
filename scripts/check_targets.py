import argparse
import hashlib
import json
import math
import os
import re
import sys

import odb

root = os.path.dirname(os.path.dirname(os.path.abspath(sys.argv[0])))
parser = argparse.ArgumentParser(description="Holds the routed slice, the top and both levels' sign-off reports to the"
                                             " specification's targets that signoff does not measure.")
parser.add_argument("--slice", default="build/hlu_slice/6_final.odb", help="routed slice database")
parser.add_argument("--top", default="build/hlu_top/6_final.odb", help="placed or routed top database")
parser.add_argument("--slice-report", default="build/signoff/hlu_slice/report.json", help="report.json of the slice's full signoff run")
parser.add_argument("--top-report", default="build/signoff/hlu_top/report.json", help="report.json of the top's full signoff run")
parser.add_argument("--only", default="slice,top,ir", help="comma-separated groups: slice, top, ir")
parser.add_argument("--alter", choices=["utilization-high", "utilization-low", "slice-slvt", "row", "channel", "north-edge",
                                        "core-link", "top-slvt", "ir-over", "ir-missing", "ir-figure"],
                    help="check a copy altered in memory, which must fail")
arguments = parser.parse_args()
groups = arguments.only.split(",")
if not set(groups) <= {"slice", "top", "ir"}:
    raise SystemExit(f"unknown group in --only {arguments.only}")

# the specification's targets
UTILIZATION = 56.0
SLVT_SHARE = 35.0
CHANNEL = 10.0
IR_DROP = 3.0

# The utilization is read on the final routed slice, to the specification's precision of a whole percent, so
# 55.5% up to but not including 56.5% meets 56%.
UTILIZATION_BAND = 0.5

# The plan puts the slices' north edge about 4 um below the top's, a strip that holds one port buffer for each
# core-link pin and whose wire the core-link budget counts. We hold it to the 3 to 5 um that the top floorplan keeps.
NORTH_STRIP = (3.0, 5.0)

SLICE_MASTER = "hlu_slice"
failures = []


def check(passed, name, text):
    print(("pass  " if passed else "FAIL  ") + f"{name}: {text}")
    if not passed:
        failures.append(name)


def not_measured(names, reason):
    for name in names:
        check(False, name, f"not measured, {reason}")


def read_database(path):
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        return None, f"{path} could not be read"
    return database, None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def has_signal(master):
    return any(terminal.getSigType() not in ("POWER", "GROUND") for terminal in master.getMTerms())


def standard_cells(block):
    # as signoff counts placed cells: row cells with a signal pin, so fill, decap and taps are left out
    return [instance for instance in block.getInsts()
            if instance.getMaster().getType().startswith("CORE") and has_signal(instance.getMaster())]


def taps(block):
    return [instance for instance in block.getInsts()
            if "WELLTAP" in instance.getMaster().getType() and not has_signal(instance.getMaster()) and instance.isPlaced()]


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")


def slvt_twin(database, master):
    name = re.sub(r"_(R|L)$", "_SL", master.getName())
    return database.findMaster(name) if name != master.getName() else None


def check_slvt(name, block):
    cells = standard_cells(block)
    slvt = sum(1 for instance in cells if instance.getMaster().getName().endswith("_SL"))
    share = 100 * slvt / len(cells) if cells else math.nan
    check(bool(cells) and share <= SLVT_SHARE, name,
          f"{slvt:,} of {len(cells):,} cells SLVT ({share:.1f}%), at most {SLVT_SHARE:g}%"
          f" (standard cells with a signal pin, tie cells in, fill, decap, taps and macros out)")


def make_slvt(database, block, share):
    cells = standard_cells(block)
    wanted = math.ceil(share / 100 * len(cells))
    swapped = sum(1 for instance in cells if instance.getMaster().getName().endswith("_SL"))
    for instance in cells:
        if swapped >= wanted:
            break
        twin = slvt_twin(database, instance.getMaster())
        if twin is not None and instance.swapMaster(twin):
            swapped += 1
    print(f"altered: {swapped:,} of {len(cells):,} cells now SLVT")


# slice: utilization and SLVT share
slice_checks = ["slice utilization", "slice SLVT share"]
if "slice" in groups:
    database, problem = read_database(arguments.slice)
    if problem:
        not_measured(slice_checks, problem)
    else:
        block = database.getChip().getBlock()
        core = block.getCoreArea()
        core_area = area(block, core)
        routed = is_routed(block)
        print(f"slice database {arguments.slice}: {block.getName()}, {'routed' if routed else 'not routed'},"
              f" core {microns(block, core.xMax() - core.xMin()):.3f} x {microns(block, core.yMax() - core.yMin()):.3f} um")

        def utilization():
            cell_area = sum(area(block, instance.getBBox()) for instance in standard_cells(block))
            tap_area = sum(area(block, instance.getBBox()) for instance in taps(block))
            macro_area = sum(area(block, instance.getBBox()) for instance in block.getInsts() if instance.getMaster().isBlock())
            return cell_area, tap_area, macro_area

        # altered copies, each of which the check must reject
        if arguments.alter in ("utilization-high", "utilization-low"):
            used = sum(utilization())
            aim = UTILIZATION + 0.7 if arguments.alter == "utilization-high" else UTILIZATION - 0.7
            change = aim / 100 * core_area - used
            if change > 0:
                master = database.findMaster("BUFx4_ASAP7_75t_L")
                count = math.ceil(change / (microns(block, master.getWidth()) * microns(block, master.getHeight())))
                for number in range(count):
                    instance = odb.dbInst.create(block, master, f"altered_{number}")
                    instance.setLocation(core.xMin(), core.yMin())
                    instance.setPlacementStatus("PLACED")
                print(f"altered: {count:,} buffers added")
            else:
                removed = 0
                for instance in standard_cells(block):
                    if change >= 0:
                        break
                    change += area(block, instance.getBBox())
                    odb.dbInst.destroy(instance)
                    removed += 1
                print(f"altered: {removed:,} cells removed")
        if arguments.alter == "slice-slvt":
            make_slvt(database, block, SLVT_SHARE + 5)

        cell_area, tap_area, macro_area = utilization()
        figure = 100 * (cell_area + tap_area + macro_area) / core_area
        text = (f"{figure:.2f}% ({cell_area:,.1f} um2 of standard cells, {tap_area:,.1f} of taps and {macro_area:,.1f} of macros"
                f" over a core of {core_area:,.1f} um2), reads {math.floor(figure + 0.5):.0f}% against {UTILIZATION:g}%")
        if routed:
            check(UTILIZATION - UTILIZATION_BAND <= figure < UTILIZATION + UTILIZATION_BAND, "slice utilization", text)
        else:
            check(False, "slice utilization", text + ", but the target is on the routed slice and this one is not routed")
        check_slvt("slice SLVT share", block)


# top: slices in one row, channels, north strip, core links over their slices, SLVT share
top_checks = ["slice row", "channels", "north edge", "core links", "top SLVT share"]
if "top" in groups:
    database, problem = read_database(arguments.top)
    if problem:
        not_measured(top_checks, problem)
    else:
        block = database.getChip().getBlock()
        die = block.getDieArea()
        slices = {}
        for instance in block.getInsts():
            if instance.getMaster().getName() == SLICE_MASTER:
                found = re.findall(r"gen_slice\\?\[(\d+)\\?\]", instance.getName())
                slices[int(found[0]) if found else instance.getName()] = instance
        print(f"top database {arguments.top}: {block.getName()}, {'routed' if is_routed(block) else 'not routed'},"
              f" die {microns(block, die.xMax() - die.xMin()):.3f} x {microns(block, die.yMax() - die.yMin()):.3f} um, {len(slices)} instances of {SLICE_MASTER}")

        # altered copies, each of which the check must reject
        def move(instance, dx, dy):
            x, y = instance.getLocation()
            instance.setPlacementStatus("PLACED")
            instance.setLocation(x + dx, y + dy)
            instance.setPlacementStatus("FIRM")

        dbu = block.getDbUnitsPerMicron()
        ordered = sorted(slices.values(), key=lambda instance: instance.getBBox().xMin())
        if arguments.alter == "row" and len(ordered) > 3:
            move(ordered[3], 0, -int(0.27 * dbu))
        if arguments.alter == "channel" and len(ordered) > 1:
            gap = ordered[-1].getBBox().xMin() - ordered[-2].getBBox().xMax()
            move(ordered[-1], int((CHANNEL + 0.5) * dbu) - gap, 0)
        if arguments.alter == "north-edge" and ordered:
            strip = die.yMax() - max(instance.getBBox().yMax() for instance in ordered)
            for instance in ordered:
                move(instance, 0, strip - int((NORTH_STRIP[1] + 0.5) * dbu))
        if arguments.alter == "core-link" and len(ordered) > 5:
            first, second = ordered[2].getBBox().xMin(), ordered[5].getBBox().xMin()
            move(ordered[2], second - first, 0)
            move(ordered[5], first - second, 0)
        if arguments.alter == "top-slvt":
            make_slvt(database, block, SLVT_SHARE + 5)

        boxes = {number: instance.getBBox() for number, instance in slices.items()}
        ordered = sorted(slices.values(), key=lambda instance: instance.getBBox().xMin())

        # one row of eight, north edge up, every slice numbered
        bottoms = sorted({box.yMin() for box in boxes.values()})
        orientations = sorted({instance.getOrient() for instance in slices.values()})
        placed = all(instance.isPlaced() for instance in slices.values())
        numbered = sorted(slices, key=str) == list(range(8))
        check(numbered and placed and len(bottoms) == 1 and set(orientations) <= {"R0", "MY"}, "slice row",
              f"{len(slices)} slices numbered {sorted(slices, key=str)}, {'all' if placed else 'not all'} placed,"
              f" bottom edges at {', '.join(f'{microns(block, y):.3f}' for y in bottoms)} um,"
              f" orientations {', '.join(orientations)}; eight in one row with the north edge up (R0 or MY)")

        # channels between neighbours
        gaps = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(ordered, ordered[1:])]
        check(len(gaps) == 7 and all(0 < gap <= CHANNEL for gap in gaps), "channels",
              f"{', '.join(f'{gap:.3f}' for gap in gaps)} um between neighbours, more than 0 and at most {CHANNEL:g} um")

        # strip between each slice's north edge and the top's
        strips = [microns(block, die.yMax() - box.yMax()) for box in boxes.values()]
        check(bool(strips) and all(NORTH_STRIP[0] <= strip <= NORTH_STRIP[1] for strip in strips), "north edge",
              f"slice north edges {min(strips, default=math.nan):.3f} to {max(strips, default=math.nan):.3f} um below the top's,"
              f" {NORTH_STRIP[0]:g} to {NORTH_STRIP[1]:g} um")

        # every coreN_* port on the top's north edge, within slice N's span
        links = sum(1 for terminal in slices[0].getMaster().getMTerms() if terminal.getName().startswith("core_")) if 0 in slices else 0
        counts = {}
        misplaced = []
        for terminal in block.getBTerms():
            found = re.match(r"core(\d+)_", terminal.getName())
            if not found:
                continue
            number = int(found.group(1))
            counts[number] = counts.get(number, 0) + 1
            pin_boxes = [box for pin in terminal.getBPins() for box in pin.getBoxes()]
            span = boxes.get(number)
            above = bool(pin_boxes) and span is not None and all(
                box.yMax() == die.yMax() and span.xMin() <= (box.xMin() + box.xMax()) // 2 <= span.xMax() for box in pin_boxes)
            if not above:
                misplaced.append(terminal.getName())
        complete = links > 0 and all(counts.get(number, 0) == links for number in range(8))
        check(complete and not misplaced, "core links",
              f"{', '.join(str(counts.get(number, 0)) for number in range(8))} ports for slices 0 to 7 ({links} core-link pins on the slice),"
              f" {len(misplaced)} not on the north edge over their slice{': ' + misplaced[0] if misplaced else ''}")

        check_slvt("top SLVT share", block)


# IR: each rail's static drop in the slice and from the bumps to the slice pins add up
def read_drops(path, design):
    # nets and their (drop %, drop mV, limit %) from the ir check's items, or the reason they can't be read
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    with open(path) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            return None, f"{path} is not JSON: {error}"
    if report.get("top") != design:
        return None, f"{path} is a report of {report.get('top')}, not {design}"
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        return None, f"{path} holds no ir check: run signoff without --only"

    # altered copies, each of which the check must reject
    items = report["checks"]["ir"]["items"]
    if design == "hlu_top" and arguments.alter == "ir-missing":
        items[:] = [item for item in items if item["name"] != "drop/VSS"]
    if design == "hlu_top" and arguments.alter == "ir-figure":
        report["figures"].pop("ir_drop_pct", None)

    drops = {}
    for item in items:
        found = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"([-+\d.eE]+) % \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at ", item["text"])
        if not found or not value:
            return None, f"{path}: the ir item {item['name']} ({item['status']}) reads '{item['text'][:100]}'"
        share, limit, millivolts = (float(number) for number in value.groups())
        drops[found.group(1)] = (share, millivolts, limit)
    if not drops:
        return None, f"{path}: the ir check ({report['checks']['ir']['status']}) gives no drop"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        return None, f"{path} has no figure ir_drop_pct, so not every net was analysed"
    worst = max(drop[0] for drop in drops.values())
    if not math.isclose(figure, worst, rel_tol=1e-3):
        return None, f"{path}: ir_drop_pct {figure:.5g}% is not the worst net's {worst:.5g}%"

    # the drops must be of the databases in the build folder now
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if not databases:
        return None, f"{path} names no database among its inputs"
    for name in databases:
        database = os.path.join(root, name)
        if not os.path.isfile(database):
            return None, f"{path} was made from {name}, which is missing"
        with open(database, "rb") as file:
            if hashlib.file_digest(file, "sha256").hexdigest() != report["inputs"][name]:
                return None, f"{path} is older than {name}: run signoff again"
    return drops, None


if "ir" in groups:
    slice_drops, slice_problem = read_drops(arguments.slice_report, "hlu_slice")
    top_drops, top_problem = read_drops(arguments.top_report, "hlu_top")
    problem = slice_problem or top_problem
    nets = sorted(set(slice_drops or {}) | set(top_drops or {})) or ["VDD", "VSS"]
    if problem:
        check(False, "IR reports", problem)
        not_measured([f"IR sum {net}" for net in nets], "see IR reports")
    else:
        if arguments.alter == "ir-over" and "VDD" in top_drops:
            slice_share = slice_drops.get("VDD", (0.0,))[0]
            share, millivolts, limit = top_drops["VDD"]
            raised = IR_DROP - slice_share + 0.2
            top_drops["VDD"] = (raised, millivolts * raised / share, limit)
            print(f"altered: top VDD drop raised to {raised:.3f}%")

        # Adding shares is right only where both levels are analysed at one supply.
        supplies = {f"{level} {net}": 100 * drop[1] / drop[0] for level, drops in (("slice", slice_drops), ("top", top_drops))
                    for net, drop in drops.items() if drop[0] > 0}
        same_nets = set(slice_drops) == set(top_drops)
        same_supply = bool(supplies) and max(supplies.values()) <= 1.02 * min(supplies.values())
        check(same_nets and same_supply, "IR reports",
              f"slice nets {', '.join(sorted(slice_drops))}, top nets {', '.join(sorted(top_drops))},"
              f" supplies {min(supplies.values(), default=math.nan):.0f} to {max(supplies.values(), default=math.nan):.0f} mV"
              f" from {arguments.slice_report} and {arguments.top_report}")
        for net in nets:
            if net not in slice_drops or net not in top_drops:
                check(False, f"IR sum {net}", f"{net} is analysed at only one level")
                continue
            total = slice_drops[net][0] + top_drops[net][0]
            check(total <= IR_DROP, f"IR sum {net}",
                  f"{slice_drops[net][0]:.3f}% in the slice and {top_drops[net][0]:.3f}% at the top,"
                  f" {total:.3f}% ({slice_drops[net][1] + top_drops[net][1]:.3g} mV), at most {IR_DROP:g}%")

print(f"{len(failures)} failed" if failures else "targets met")
sys.exit(1 if failures else 0)
