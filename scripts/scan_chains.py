"""Writes the scan chain description of a routed hlu_slice or hlu_top, traced through its netlist as stitched.

It also proves what the setup false path from scan_in in the top's func and mbist constraints rests on:
every scan_in port reaches nothing but its chain's first scan input (a scan flop's SI or a slice's
scan_in, whose inside the slice's own trace covers), every SE is driven by scan_en uninverted, and each
scan flop's next state, read from its Liberty, does not depend on SI while SE is 0."""
import argparse
import gzip
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", help="routed database, such as build/hlu_slice/6_final.odb")
parser.add_argument("--shift-constraints", required=True, help="the level's scan shift constraints")
parser.add_argument("--shift-enable", required=True, help="the scan enable port, which the shift mode leaves free")
parser.add_argument("--slice-database", help="routed hlu_slice database, for a top that holds slices")
parser.add_argument("--output", required=True)
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that hold the scan flops' functions")
parser.add_argument("--alter", choices=["break", "ring", "tap"],
                    help="trace a copy altered in memory, which must fail: one chain cut at a flop, 101 of its flops closed "
                         "into a ring, or a flop's D input moved onto the chain's scan_in")
parser.add_argument("--alter-chain", type=int, default=5)
parser.add_argument("--alter-position", type=int, default=100)
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 40:
        print(f"FAIL  {message}")


def stop_on_failures(message):
    if failures:
        raise SystemExit(f"SCAN CHAINS FAIL: {message}; faults: {len(failures)}")


def port_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def polarity(inversions):
    return "inverted" if inversions % 2 else "true"


class Level:
    """Scan connectivity of one routed block."""

    def __init__(self, path, slices=None):
        if not os.path.exists(path):
            raise SystemExit(f"SCAN CHAINS FAIL: no database {path}")
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        self.block = self.database.getChip().getBlock()
        self.name = self.block.getName()
        self.slices = slices
        self.kinds = {}
        self.sources = {}

    def kind(self, instance):
        master = instance.getMaster()
        name = master.getName()
        if name not in self.kinds:
            pins = {terminal.getName() for terminal in master.getMTerms()}
            if master.isBlock():
                kind = "slice" if "scan_in[0]" in pins else "macro"
            elif "CLK" in pins:
                if "GCLK" in pins:
                    kind = "clock gate"
                elif "SI" in pins and "SE" in pins:
                    kind = "scan flop"
                else:
                    kind = "flop"
            elif re.match(r"(BUF|HB)", name):
                kind = "buffer"
            elif re.match(r"(INV|CKINV)", name):
                kind = "inverter"
            else:
                kind = "logic"
            self.kinds[name] = kind
        return self.kinds[name]

    def signal_terminals(self, instance, output):
        return [terminal for terminal in instance.getITerms()
                if (terminal.isOutputSignal() if output else terminal.isInputSignal())]

    def through(self, instance):
        """Output net of a buffer or inverter."""
        outputs = self.signal_terminals(instance, True)
        if len(outputs) != 1 or len(self.signal_terminals(instance, False)) != 1:
            raise SystemExit(f"SCAN CHAINS FAIL: {instance.getMaster().getName()} {instance.getName()} is not a one-input buffer")
        return outputs[0].getNet()

    def reached(self, net, others=None):
        """Scan inputs and scan_out ports driven by a net through buffers and inverters, with the inversions on the way.
        Any other load goes into others, if given."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for terminal in net.getBTerms():
                if terminal.getIoType() == "OUTPUT" and port_index(terminal.getName(), "scan_out") is not None:
                    found.append((("port", terminal.getName()), inversions))
                elif terminal.getIoType() != "INPUT" and others is not None:
                    others.append(f"port {terminal.getName()}")
            for terminal in net.getITerms():
                if not terminal.isInputSignal():
                    continue
                instance = terminal.getInst()
                pin = terminal.getMTerm().getName()
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    frontier.append((self.through(instance), inversions + (kind == "inverter")))
                elif kind == "scan flop" and pin == "SI":
                    found.append((("flop", instance), inversions))
                elif kind == "slice" and port_index(pin, "scan_in") is not None:
                    found.append((("slice", instance, port_index(pin, "scan_in")), inversions))
                elif others is not None:
                    others.append(f"{instance.getName()}/{pin}")
        return found

    def source(self, net):
        """Input port behind a net through buffers and inverters, with the inversions on the way."""
        path = []
        port, inversions = None, 0
        while net is not None:
            if net.getId() in self.sources:
                port, inversions = self.sources[net.getId()]
                break
            ports = [terminal.getName() for terminal in net.getBTerms() if terminal.getIoType() == "INPUT"]
            if ports:
                port = ports[0]
                break
            drivers = [terminal for terminal in net.getITerms() if terminal.isOutputSignal()]
            if len(drivers) != 1 or self.kind(drivers[0].getInst()) not in ("buffer", "inverter") or len(path) > 1000:
                break
            instance = drivers[0].getInst()
            path.append((net.getId(), self.kind(instance) == "inverter"))
            net = self.signal_terminals(instance, False)[0].getNet()
        for net_id, inverter in reversed(path):
            inversions += inverter
            self.sources[net_id] = (port, inversions)
        return port, inversions

    def trace(self):
        """Every chain from its scan_in port to its scan_out port, element by element."""
        inputs = sorted(port_index(terminal.getName(), "scan_in") for terminal in self.block.getBTerms()
                        if port_index(terminal.getName(), "scan_in") is not None)
        outputs = sorted(port_index(terminal.getName(), "scan_out") for terminal in self.block.getBTerms()
                         if port_index(terminal.getName(), "scan_out") is not None)
        if not inputs or inputs != outputs:
            fail(f"{self.name}: scan_in ports {inputs[:1]}..{inputs[-1:]} ({len(inputs)}) do not pair with scan_out ports ({len(outputs)})")
        flops = [instance for instance in self.block.getInsts() if self.kind(instance) in ("scan flop", "flop")]
        slices = [instance for instance in self.block.getInsts() if self.kind(instance) == "slice"]
        owner = {}
        self.chains = {}
        for chain in inputs:
            net = self.block.findBTerm(f"scan_in[{chain}]").getNet()
            elements = []
            inversions = 0
            length = 0
            others = []
            while True:
                found = self.reached(net, others if length == 0 and not elements else None)
                if others:
                    fail(f"{self.name} chain {chain}: scan_in[{chain}] reaches {', '.join(others[:5])} besides the chain")
                    others = []
                if len(found) != 1:
                    names = ", ".join(" ".join(str(part) if isinstance(part, (str, int)) else part.getName() for part in what)
                                      for what, _ in found) or "nothing"
                    fail(f"{self.name} chain {chain}: after {length} flops, net {net.getName() if net else None} reaches {names}")
                    break
                what, steps = found[0]
                inversions += steps
                if what[0] == "port":
                    if what[1] != f"scan_out[{chain}]":
                        fail(f"{self.name} chain {chain} runs from scan_in[{chain}] to {what[1]}")
                    break
                key = what[1].getName() if what[0] == "flop" else (what[1].getName(), what[2])
                if key in owner:
                    place = "loops" if owner[key] == chain else f"joins chain {owner[key]}"
                    fail(f"{self.name} chain {chain} {place} at {key} after {length} flops")
                    break
                owner[key] = chain
                if what[0] == "flop":
                    instance = what[1]
                    elements.append({"kind": "flop", "name": instance.getName(), "polarity": inversions % 2})
                    length += 1
                    output = next((instance.findITerm(pin) for pin in ("QN", "Q") if instance.findITerm(pin) is not None), None)
                    inversions += output is not None and output.getMTerm().getName() == "QN"
                    net = output.getNet() if output is not None else None
                    if net is None:
                        fail(f"{self.name} chain {chain}: {instance.getName()} drives no net")
                        break
                else:
                    instance, index = what[1], what[2]
                    if self.slices is None or instance.getMaster().getName() != self.slices.name:
                        fail(f"{self.name} chain {chain} enters {instance.getName()}, of which no database was given")
                        break
                    inside = self.slices.chains.get(index)
                    if inside is None:
                        fail(f"{self.name} chain {chain} enters {instance.getName()} at scan_in[{index}], which starts no chain of {self.slices.name}")
                        break
                    elements.append({"kind": "slice", "name": instance.getName(), "chain": index, "polarity": inversions % 2,
                                     "length": inside["length"], "inversion": inside["polarity"]})
                    length += inside["length"]
                    inversions += inside["polarity"]
                    net = instance.findITerm(f"scan_out[{index}]").getNet()
                    if net is None:
                        fail(f"{self.name} chain {chain}: scan_out[{index}] of {instance.getName()} drives no net")
                        break
            self.chains[chain] = {"elements": elements, "length": length, "polarity": inversions % 2}

        # flops and slice chains left off
        plain = [flop.getName() for flop in flops if self.kind(flop) == "flop"]
        if plain:
            fail(f"{self.name}: {len(plain)} flops without scan, such as {', '.join(plain[:5])}")
        off = [flop.getName() for flop in flops if self.kind(flop) == "scan flop" and flop.getName() not in owner]
        if off:
            fail(f"{self.name}: {len(off)} scan flops on no chain, such as {', '.join(off[:5])}")
        if slices and self.slices is not None:
            unused = [f"{instance.getName()} scan_in[{index}]" for instance in slices for index in self.slices.chains
                      if (instance.getName(), index) not in owner]
            if unused:
                fail(f"{self.name}: {len(unused)} slice chains on no chain of the top, such as {', '.join(unused[:5])}")
        self.flop_count = len(flops)
        self.slice_count = len(slices)

    def check_enables(self, enable):
        """SE of every scan flop and clock gate, and scan_en of every slice, comes from the enable port uninverted."""
        gates = 0
        wrong = []
        for instance in self.block.getInsts():
            kind = self.kind(instance)
            pin = {"scan flop": "SE", "clock gate": "SE", "slice": "scan_en"}.get(kind)
            if pin is None:
                continue
            gates += kind == "clock gate"
            terminal = instance.findITerm(pin)
            port, inversions = self.source(terminal.getNet() if terminal is not None else None)
            if port != enable or inversions % 2:
                wrong.append(f"{instance.getName()} {pin}")
        if wrong:
            fail(f"{self.name}: {len(wrong)} scan or test enables not driven by {enable}, such as {', '.join(wrong[:5])}")
        self.gate_count = gates


def liberty_functions(paths):
    """next_state of every flop cell in the Liberty files, by cell name"""
    functions = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"SCAN CHAINS FAIL: no Liberty {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)(.*?)(?=\bcell\s*\(|\Z)', text, re.S):
            state = re.search(r'next_state\s*:\s*"([^"]+)"', match.group(2))
            if state:
                functions[match.group(1)] = state.group(1)
    return functions


def evaluate(expression, values):
    """a Liberty function of !, *, + and brackets on the given pin values"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()]|\S", expression)
    words = []
    for token in tokens:
        if token in values:
            words.append(str(bool(values[token])))
        elif token in ("!", "*", "+", "(", ")"):
            words.append({"!": " not ", "*": " and ", "+": " or ", "(": "(", ")": ")"}[token])
        else:
            raise ValueError(f"pin or operator {token!r}")
    return eval("".join(words), {"__builtins__": {}})


def check_functions(level, functions):
    """A scan flop ignores SI while SE is 0 and D while SE is 1."""
    for name in sorted({instance.getMaster().getName() for instance in level.block.getInsts()
                        if level.kind(instance) == "scan flop"}):
        expression = functions.get(name)
        if expression is None:
            fail(f"{level.name}: no next_state for {name} in the Liberty files given")
            continue
        try:
            for enable, other in ((0, "SI"), (1, "D")):
                for kept in (0, 1):
                    values = {"SE": enable, ("D" if other == "SI" else "SI"): kept}
                    if evaluate(expression, {**values, other: 0}) != evaluate(expression, {**values, other: 1}):
                        fail(f"{level.name}: {name} next_state \"{expression}\" depends on {other} with SE at {enable}")
        except ValueError as error:
            fail(f"{level.name}: {name} next_state \"{expression}\" does not parse: {error}")


# shift mode settings, from the level's constraints
if not os.path.exists(arguments.shift_constraints):
    raise SystemExit(f"SCAN CHAINS FAIL: no shift constraints {arguments.shift_constraints}")
with open(arguments.shift_constraints) as file:
    constraints = file.read()
clocks = re.findall(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", constraints, re.M)
if len(clocks) != 1:
    raise SystemExit(f"SCAN CHAINS FAIL: {arguments.shift_constraints} needs exactly one clock, has {len(clocks)}")
clock_port = clocks[0][2]
# the kit's libraries count time in ps
period = float(clocks[0][1]) / 1000

# The scan flops take SI with SE at 1, which check_functions proves from their Liberty functions.
enable = arguments.shift_enable
enable_value = 1

functions = liberty_functions(arguments.liberty)

# slice first, so that the top can count through its chains
slices = None
if arguments.slice_database:
    slices = Level(arguments.slice_database)
    slices.trace()
    slices.check_enables(enable)
    check_functions(slices, functions)
    stop_on_failures(f"{arguments.slice_database} does not trace, no description written")
level = Level(arguments.database, slices)
if slices is not None:
    masters = [master for library in level.database.getLibs() for master in library.getMasters() if master.getName() == slices.name]
    die = slices.block.getDieArea()
    if len(masters) != 1 or (masters[0].getWidth(), masters[0].getHeight()) != (die.dx(), die.dy()):
        fail(f"{level.name} holds no {slices.name} of the size of {arguments.slice_database} ({die.dx()} x {die.dy()})")
level.trace()

# The copy is cut at the flop at the position, or the flops from there to 100 places on are closed
# into a ring, by moving the nets at their scan inputs, or the flop's D input is moved onto the
# chain's scan_in. Nothing is written back.
if arguments.alter:
    stop_on_failures(f"{arguments.database} does not trace as it is, so altering it shows nothing")
    flops = [level.block.findInst(element["name"]) for element in level.chains[arguments.alter_chain]["elements"]
             if element["kind"] == "flop"]
    first = flops[arguments.alter_position].findITerm("SI")
    after = flops[arguments.alter_position + 101].findITerm("SI")
    first_net = first.getNet()
    after_net = after.getNet()
    if arguments.alter == "tap":
        data = flops[arguments.alter_position].findITerm("D")
        data.disconnect()
        data.connect(level.block.findBTerm(f"scan_in[{arguments.alter_chain}]").getNet())
    else:
        first.disconnect()
    if arguments.alter == "ring":
        after.disconnect()
        first.connect(after_net)
        after.connect(first_net)
    done = {"break": "cut", "ring": "closed into a ring", "tap": "given a D input on its scan_in"}[arguments.alter]
    print(f"altered: chain {arguments.alter_chain} {done} at {flops[arguments.alter_position].getName()}")
    level.trace()

level.check_enables(enable)
check_functions(level, functions)
for port in (clock_port, enable):
    if level.block.findBTerm(port) is None:
        fail(f"{level.name} has no port {port} of the shift constraints or the scan enable")
if level.slice_count and slices is None:
    fail(f"{level.name} holds {level.slice_count} slices, and no --slice-database was given")
stop_on_failures(f"{arguments.database} does not trace, no description written")
if arguments.alter:
    raise SystemExit(f"SCAN CHAINS MISS: the {arguments.alter} in chain {arguments.alter_chain} was traced without a fault")

# description
sources = arguments.database + (f" and {arguments.slice_database}" if slices is not None else "")
lines = [
    f"# generated by scripts/scan_chains.py from {sources}; do not edit",
    "# A polarity compares the bit at a flop's SI, a slice's scan_in pin or the chain's scan_out with",
    "# the bit shifted in at scan_in. SDFH drives only QN, so the polarity turns at every flop, and an",
    "# inverter on the path turns it once more. A chain returns its first bit after length cycles.",
    f"design {level.name}",
    f"shift_enable {enable} {enable_value}",
    f"shift_clock {clock_port} period {period:g} ns",
    f"clock_gate_test_enable {enable}",
    f"scan_flops {level.flop_count}",
    f"clock_gates {level.gate_count}",
]
if slices is not None:
    lines.append(f"slices {slices.name} {level.slice_count} chains {len(slices.chains)}")
lines.append(f"chains {len(level.chains)}")
for chain, entry in sorted(level.chains.items()):
    lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] length {entry['length']} {polarity(entry['polarity'])}")
    for element in entry["elements"]:
        if element["kind"] == "flop":
            lines.append(f"  {polarity(element['polarity'])} {element['name']}")
        else:
            lines.append(f"  {polarity(element['polarity'])} {element['name']} scan_in[{element['chain']}] scan_out[{element['chain']}]"
                         f" length {element['length']} {polarity(element['inversion'])}")

folder = os.path.dirname(os.path.abspath(arguments.output))
os.makedirs(folder, exist_ok=True)
partial = arguments.output + ".partial"
with open(partial, "w") as file:
    file.write("\n".join(lines) + "\n")
os.replace(partial, arguments.output)
lengths = [entry["length"] for entry in level.chains.values()]
inverted = sum(entry["polarity"] for entry in level.chains.values())
print(f"{arguments.output}: {level.name}, {len(lengths)} chains of {min(lengths)} to {max(lengths)}, {inverted} inverted, "
      f"{level.flop_count} scan flops, {level.gate_count} clock gates")
sys.exit(0)
