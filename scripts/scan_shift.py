"""Scan shift simulation of the slice or the top netlist through every chain, with a netlist trace of each chain."""
import argparse
import glob
import os
import random
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
kit_models = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/verilog/stdcell")
flavours = ["R", "L", "SL"]


class Netlist:
    def __init__(self, name, ports, instances, aliases):
        self.name = name
        self.ports = ports
        self.instances = instances
        self.alias = {}
        for left, right in aliases:
            self.join(left, right)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right


# Verilog netlist reading

token_pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    result = []
    for match in token_pattern.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            result.append(("name", "\\" + escaped))
        elif name is not None:
            result.append(("name", name))
        elif constant is not None:
            result.append(("constant", constant))
        elif number is not None:
            result.append(("number", number))
        else:
            result.append(("symbol", symbol))
    return result


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_netlist(path, top):
    if not os.path.exists(path):
        raise SystemExit(f"SCAN FAIL: netlist {path} does not exist")
    with open(path) as file:
        tokens = tokens_of(file.read())
    position = 0

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise SystemExit(f"SCAN FAIL: {path} ends inside a statement")
        value = tokens[position][1]
        if expected is not None and value != expected:
            raise SystemExit(f"SCAN FAIL: {path}: expected '{expected}', found '{value}' at token {position}")
        position += 1
        return value

    def skip_statement():
        while take() != ";":
            pass

    while position < len(tokens):
        if take() != "module":
            continue
        name = take()
        if name != top:
            while take() != "endmodule":
                pass
            continue

        take("(")
        while take() != ")":
            pass
        take(";")
        ports = {}
        ranges = {}
        instances = {}
        aliases = []

        def expression():
            value = take()
            if value == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == "}":
                        return bits
            if value.startswith("\\"):
                return [value]
            if re.match(r"\d*'", value):
                return constant_bits(value)
            if peek() == "[":
                take("[")
                high = int(take())
                low = high
                if peek() == ":":
                    take(":")
                    low = int(take())
                take("]")
            elif value in ranges:
                high, low = ranges[value]
            else:
                return [value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]

        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bounds = (high, low)
                while True:
                    net = take()
                    if bounds:
                        ranges[net] = bounds
                    if keyword != "wire":
                        ports[net] = (keyword, bounds)
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise SystemExit(f"SCAN FAIL: {path}: assign of unequal widths")
                aliases.extend(zip(left, right))
                continue
            master = keyword
            if peek() == "#":
                raise SystemExit(f"SCAN FAIL: {path}: parameterised instance of {master}")
            instance = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances[instance.lstrip("\\")] = (master, pins)
        return Netlist(name, ports, instances, aliases)
    raise SystemExit(f"SCAN FAIL: {path} holds no module {top}")


def port_bits(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# cell models and pin directions

def read_model_headers(text):
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.M | re.S):
        name, header, body = match.groups()
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
            for pin in declaration.group(2).split(","):
                directions[pin.strip()] = declaration.group(1)
        sequential = re.search(r"^\s*altos_(dff|latch)\w*\s*\(", body, re.M) is not None
        cells[name] = {"directions": directions, "sequential": sequential, "body": body}
    return cells


def write_cell_models(folder):
    os.makedirs(folder, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit_models, "empty.v")]
    if len(sources) < 6 or not all(os.path.exists(source) for source in sources):
        raise SystemExit(f"SCAN FAIL: the kit's cell models are missing under {kit_models}")
    text = ""
    for source in sources:
        with open(source) as file:
            text += file.read() + "\n"

    # Every flop and latch output gets 10 ps, so that flops behind clock buffers or clock gates
    # of any depth sample the old value in zero-delay simulation.
    def delay_output(match):
        module = match.group(0)
        if not re.search(r"^\s*altos_(dff|latch)\w*\s*\(", module, re.M) or "GCLK" in module:
            return module
        edited, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", module, flags=re.M)
        if count != 1:
            raise SystemExit(f"SCAN FAIL: no single output buffer in the kit model {module.split()[1]}")
        return edited

    text = re.sub(r"^module\s+\w+.*?^endmodule", delay_output, text, flags=re.M | re.S)

    # The gates that only feed timing-check conditions are left out, since no timing is checked.
    text = re.sub(r"// Additional timing gates\n.*?(?=^\s*specify)", "", text, flags=re.M | re.S)
    paths = []
    for flavour in flavours:
        path = os.path.join(folder, f"asap7_cells_{flavour}.v")
        with open(path, "w") as file:
            file.write(f"// run-time copy of the kit's RVT cell models for the _{flavour} cells, written by scripts/scan_shift.py\n")
            file.write("`timescale 1ns/10ps\n")
            file.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        paths.append(path)
    cells = {}
    for flavour in flavours:
        for name, cell in read_model_headers(text).items():
            cells[name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")] = cell
    return paths, cells


def macro_directions():
    with open(os.path.join(root, "tb/models/fakeram7_128x64.sv")) as file:
        text = file.read()
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", text, re.M):
        direction, bounds, high, low, name = match.groups()
        for bit in port_bits(name, (int(high), int(low)) if bounds else None):
            directions[bit] = direction
    return directions


class Design:
    """Connectivity of one netlist module, bit by bit."""

    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for name, (master, pins) in netlist.instances.items():
            directions = self.directions_of(master, name)
            for pin, bits in pins.items():
                width = len(bits)
                for offset, net in enumerate(bits):
                    pin_bit = pin if width == 1 and pin in directions else f"{pin}[{width - 1 - offset}]"
                    if pin_bit not in directions:
                        raise SystemExit(f"SCAN FAIL: {master} has no pin {pin_bit} (instance {name})")
                    net = netlist.find(net)
                    self.pins[(name, pin_bit)] = net
                    if directions[pin_bit] == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.output_ports = {}
        self.input_ports = {}
        for port, (direction, bounds) in netlist.ports.items():
            for bit in port_bits(port, bounds):
                if direction == "output":
                    self.output_ports.setdefault(netlist.find(bit), []).append(bit)
                else:
                    self.input_ports[netlist.find(bit)] = bit

    def directions_of(self, master, name):
        if master in self.cells:
            return self.cells[master]["directions"]
        if master in self.blocks:
            return self.blocks[master]
        raise SystemExit(f"SCAN FAIL: no model for {master} (instance {name})")

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def kind(self, instance):
        master = self.master(instance)
        if master in self.blocks:
            return "block"
        if re.match(r"(BUF|HB)", master):
            return "buffer"
        if re.match(r"(INV|CKINV)", master):
            return "inverter"
        cell = self.cells[master]
        if cell["sequential"]:
            if "GCLK" in cell["directions"]:
                return "clock gate"
            if "SI" in cell["directions"]:
                return "scan flop"
            return "flop"
        return "logic"

    def forward(self, net, terminal):
        """Scan terminals reached from a net through buffers and inverters: (what, inversions)."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append((("port", port), inversions))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    frontier.append((self.output_of(instance), inversions + (kind == "inverter")))
                elif terminal(instance, pin):
                    found.append(((instance, pin), inversions))
        return found

    def output_of(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin, direction in self.directions_of(master, instance).items():
            if direction == "output" and pin in pins:
                return self.pins[(instance, pin)]
        raise SystemExit(f"SCAN FAIL: {instance} drives nothing")

    def input_of(self, instance):
        master, pins = self.netlist.instances[instance]
        inputs = [pin for pin, direction in self.directions_of(master, instance).items() if direction == "input" and pin in pins]
        if len(inputs) != 1:
            raise SystemExit(f"SCAN FAIL: buffer {instance} has {len(inputs)} inputs")
        return self.pins[(instance, inputs[0])]

    def source_port(self, net):
        """Input port behind a net through buffers and inverters: (port, inversions), or (None, description)."""
        inversions = 0
        for _ in range(1000):
            if net in self.input_ports:
                return self.input_ports[net], inversions
            if net not in self.driver:
                return None, f"undriven net {net}"
            instance, pin = self.driver[net]
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return None, f"{self.master(instance)} {instance}"
            inversions += kind == "inverter"
            net = self.input_of(instance)
        return None, "a loop of buffers"


# chain descriptions, as scripts/scan_chains.py writes them from the routed database

generator_line = "# generated by scripts/scan_chains.py from "
header_patterns = {
    "design": r"design (\w+)",
    "shift_enable": r"shift_enable (\w+) ([01])",
    "shift_clock": r"shift_clock (\w+) period ([\d.]+) ns",
    "test_enable": r"clock_gate_test_enable (\w+)",
    "scan_flops": r"scan_flops (\d+)",
    "clock_gates": r"clock_gates (\d+)",
    "slices": r"slices (\w+) (\d+) chains (\d+)",
    "chains": r"chains (\d+)",
}
chain_pattern = r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) (true|inverted)"
flop_pattern = r"  (true|inverted) (\S+)"
slice_pattern = r"  (true|inverted) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) (true|inverted)"


def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_description(path, design):
    if not os.path.exists(path):
        raise SystemExit(f"SCAN FAIL: chain description {path} does not exist")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith(generator_line) or not lines[0].endswith("; do not edit"):
        raise SystemExit(f"SCAN FAIL: {path} does not begin as scripts/scan_chains.py writes it")

    header = {}
    chains = {}
    current = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        match = re.fullmatch(chain_pattern, line)
        if match:
            chain, port_in, port_out, length, polarity = match.groups()
            if not chain == port_in == port_out:
                raise SystemExit(f"SCAN FAIL: {where}: chain {chain} on scan_in[{port_in}] and scan_out[{port_out}]")
            if int(chain) in chains:
                raise SystemExit(f"SCAN FAIL: {where}: chain {chain} described twice")
            current = {"length": int(length), "inverted": int(polarity == "inverted"), "elements": []}
            chains[int(chain)] = current
            continue
        match = re.fullmatch(slice_pattern, line)
        if match and current is not None:
            polarity, name, port_in, port_out, length, inside = match.groups()
            if port_in != port_out:
                raise SystemExit(f"SCAN FAIL: {where}: slice chain on scan_in[{port_in}] and scan_out[{port_out}]")
            current["elements"].append(("slice", netlist_name(name), int(port_in), int(polarity == "inverted"),
                                        int(length), int(inside == "inverted")))
            continue
        match = re.fullmatch(flop_pattern, line)
        if match and current is not None:
            polarity, name = match.groups()
            current["elements"].append(("flop", netlist_name(name), int(polarity == "inverted")))
            continue
        key = next((key for key, pattern in header_patterns.items() if re.fullmatch(pattern, line)), None)
        if key is None or current is not None or key in header:
            raise SystemExit(f"SCAN FAIL: {where}: unparsed line '{line}'")
        header[key] = re.fullmatch(header_patterns[key], line).groups()

    missing = [key for key in header_patterns if key not in header and key != "slices"]
    if missing:
        raise SystemExit(f"SCAN FAIL: {path} has no {', '.join(missing)} line")
    if header["design"][0] != design:
        raise SystemExit(f"SCAN FAIL: {path} describes {header['design'][0]}, not {design}")
    if sorted(chains) != list(range(int(header["chains"][0]))):
        raise SystemExit(f"SCAN FAIL: {path} describes chains {min(chains, default=None)} to {max(chains, default=None)} "
                         f"({len(chains)}), not 0 to {int(header['chains'][0]) - 1}")
    flops = 0
    for chain, entry in chains.items():
        count = sum(1 if element[0] == "flop" else element[4] for element in entry["elements"])
        if count != entry["length"]:
            raise SystemExit(f"SCAN FAIL: {path}: chain {chain} has length {entry['length']} and lists {count} flops")
        flops += sum(element[0] == "flop" for element in entry["elements"])
    if flops != int(header["scan_flops"][0]):
        raise SystemExit(f"SCAN FAIL: {path} lists {flops} flops on its chains and {header['scan_flops'][0]} scan flops")
    settings = {
        "enable": header["shift_enable"][0],
        "enable_value": int(header["shift_enable"][1]),
        "clock": header["shift_clock"][0],
        "period": float(header["shift_clock"][1]),
        "test_enable": header["test_enable"][0],
    }
    return {"path": path, "settings": settings, "chains": chains, "flops": flops, "gates": int(header["clock_gates"][0]),
            "slices": header.get("slices")}


def element_text(element):
    polarity = "inverted" if element[3 if element[0] == "slice" else 2] else "true"
    if element[0] == "flop":
        return f"flop {element[1]} ({polarity})"
    return f"{element[1]} scan_in[{element[2]}] ({polarity}, {element[4]} flops {'inverted' if element[5] else 'true'})"


# netlist trace

failures = []
failures_printed = []


def check(passed, message):
    if not passed:
        failures.append(message)
        failures_printed.append(message)
        if len(failures_printed) <= 40:
            print(f"FAIL  {message}")
        elif len(failures_printed) == 41:
            print("FAIL  (further misses are counted, not printed)")
    return passed


def trace_chains(design, description, label, slice_description=None):
    """Follows each chain of the netlist from scan_in to scan_out and holds it to its description."""
    on_chain = {}

    def scan_terminal(instance, pin):
        kind = design.kind(instance)
        return (kind == "scan flop" and pin == "SI") or (kind == "block" and pin.startswith("scan_in["))

    for chain, entry in sorted(description["chains"].items()):
        net = design.netlist.find(f"scan_in[{chain}]")
        if net not in design.input_ports:
            check(False, f"{label} chain {chain}: no port scan_in[{chain}]")
            continue
        elements = []
        inversions = 0
        length = 0
        ended = False
        while True:
            reached = design.forward(net, scan_terminal)
            if len(reached) != 1:
                names = ", ".join(f"{what[0]} {what[1]}" for what, _ in reached) or "nothing"
                check(False, f"{label} chain {chain}: after {length} flops the chain reaches {names}")
                break
            (instance, pin), steps = reached[0]
            inversions += steps
            if instance == "port":
                ended = check(pin == f"scan_out[{chain}]", f"{label} chain {chain} ends at {pin}, not scan_out[{chain}]")
                break
            key = instance if design.kind(instance) != "block" else (instance, pin)
            if key in on_chain:
                check(False, f"{label} chain {chain} {'loops' if on_chain[key] == [chain] else 'joins chain ' + str(on_chain[key][0])} at {key}")
                break
            on_chain[key] = [chain]
            if design.kind(instance) == "block":
                index = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                inside = slice_description["chains"].get(index) if slice_description else None
                if not check(inside is not None, f"{label} chain {chain} enters {instance} at {pin}, which no slice description covers"):
                    break
                elements.append(("slice", instance, index, inversions % 2, inside["length"], inside["inverted"]))
                length += inside["length"]
                inversions += inside["inverted"]
                net = design.pins.get((instance, f"scan_out[{index}]"))
            else:
                elements.append(("flop", instance, inversions % 2))
                length += 1
                inversions += 1
                net = design.pins.get((instance, "QN"))
            if net is None:
                check(False, f"{label} chain {chain}: {instance} drives no chain net")
                break

        described = entry["elements"]
        mismatch = next((index for index, (traced, listed) in enumerate(zip(elements, described)) if traced != listed), None)
        if mismatch is not None:
            check(False, f"{label} chain {chain}: stage {mismatch} is {element_text(elements[mismatch])} in the netlist, "
                  f"{element_text(described[mismatch])} in the description")
        elif ended:
            check(len(elements) == len(described) and length == entry["length"],
                  f"{label} chain {chain}: {length} flops in the netlist, {entry['length']} described")
        if ended:
            check(inversions % 2 == entry["inverted"],
                  f"{label} chain {chain}: scan_out {'inverted' if inversions % 2 else 'true'} in the netlist, "
                  f"{'inverted' if entry['inverted'] else 'true'} described")
    return on_chain


def check_membership(design, on_chain, label, test_enable):
    flops = []
    gates = []
    for instance in design.netlist.instances:
        kind = design.kind(instance)
        if kind in ("scan flop", "flop"):
            flops.append(instance)
        elif kind == "clock gate":
            gates.append(instance)

    def summary(names, text):
        check(not names, f"{label}: {len(names)} {text}, such as {', '.join(names[:5])}")

    summary([instance for instance in flops if len(on_chain.get(instance, [])) == 0], "flops on no chain")
    summary([instance for instance in flops if design.kind(instance) == "flop"], "flops without scan")
    enables = []
    for instance in gates + [flop for flop in flops if design.kind(flop) == "scan flop"]:
        net = design.pins.get((instance, "SE"))
        port, inversions = design.source_port(net) if net else (None, 0)
        if port != test_enable or inversions != 0:
            enables.append(instance)
    summary(enables, f"flops or clock gates whose SE is not {test_enable}")
    return len(flops), len(gates)


def check_counts(description, flops, gates, label):
    check(flops == description["flops"], f"{label}: {flops} flops in the netlist, {description['flops']} in {description['path']}")
    check(gates == description["gates"], f"{label}: {gates} clock gates in the netlist, {description['gates']} in {description['path']}")


# simulation

def escaped(name):
    return "\\" + name + " "


def probes_of(description, scope):
    """The input of every described stage: (Verilog path, chain, flops ahead of it, polarity, name)."""
    probes = []
    for chain, entry in sorted(description["chains"].items()):
        ahead = 0
        for element in entry["elements"]:
            if element[0] == "flop":
                probes.append((f"{scope}.{escaped(element[1])}.SI", chain, ahead, element[2], element[1]))
                ahead += 1
            else:
                probes.append((f"{scope}.{escaped(element[1])}.scan_in[{element[2]}]", chain, ahead, element[3], element[1]))
                ahead += element[4]
    return probes


def write_wrapper(path, module, ports, chains, probes):
    lines = [
        "// generated by scripts/scan_shift.py: the design under shift, other inputs held at 0",
        "module scan_dut (",
        "  input  wire clk,",
        "  input  wire rst_n,",
        "  input  wire scan_en,",
        f"  input  wire [{chains - 1}:0] scan_in,",
        f"  output wire [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module} u_design (",
    ]
    connections = []
    for port, (direction, bounds) in ports.items():
        if port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "  // the input of every described stage, one line a call", "  task automatic sample_probes(input int file);"]
    for start in range(0, len(probes), 256):
        group = ", ".join(probe[0] for probe in probes[start:start + 256])
        lines.append(f"    $fwrite(file, \"%b\", {{{group}}});")
    lines += ["    $fwrite(file, \"\\n\");", "  endtask", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def rtl_ports(path, module):
    with open(path) as file:
        text = file.read()
    header = re.search(rf"module\s+{module}\b.*?\((.*?)\);", text, re.S).group(1)
    ports = {}
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        direction, bounds, high, low, name = match.groups()
        ports[name] = (direction, (int(high), int(low)) if bounds else None)
    return ports


probe_cycles = 8


def simulate(work, sources, top_ports, module, expected, settings, probes, seed):
    chain_count = max(expected) + 1
    longest = max(entry["length"] for entry in expected.values())
    cycles = longest + 128
    generator = random.Random(seed)
    streams = {}
    while len(set(streams.values())) < chain_count:
        streams = {chain: "".join(generator.choice("01") for _ in range(cycles)) for chain in range(chain_count)}
    patterns = os.path.join(work, "patterns.txt")
    with open(patterns, "w") as file:
        for cycle in range(cycles):
            file.write("".join(streams[chain][cycle] for chain in reversed(range(chain_count))) + "\n")
    write_wrapper(os.path.join(work, "scan_dut.v"), module, top_ports, chain_count, probes)

    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={chain_count}", f"-Pscan_shift_tb.CYCLES={cycles}",
               f"-Pscan_shift_tb.PROBE_CYCLES={probe_cycles}", f"-Pscan_shift_tb.PERIOD={settings['period']}",
               f"-Pscan_shift_tb.SHIFT_ENABLE={settings['enable_value']}",
               os.path.join(root, "tb/scan/scan_shift_tb.sv"), os.path.join(work, "scan_dut.v")] + sources
    with open(os.path.join(work, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"SCAN FAIL: iverilog stopped (exit {result.returncode}), see {work}/compile.log")
    capture = os.path.join(work, "capture.txt")
    sampled = os.path.join(work, "probes.txt")
    for stale in (capture, sampled):
        if os.path.exists(stale):
            os.remove(stale)
    with open(os.path.join(work, "simulate.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", image, f"+patterns={patterns}", f"+capture={capture}", f"+probes={sampled}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise SystemExit(f"SCAN FAIL: vvp stopped (exit {result.returncode}), see {work}/simulate.log")
    with open(capture) as file:
        lines = [line.strip() for line in file]
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        raise SystemExit(f"SCAN FAIL: {capture} holds {len(lines)} lines, {cycles} expected")
    with open(sampled) as file:
        samples = [line.strip() for line in file]
    if len(samples) != probe_cycles or any(len(line) != len(probes) for line in samples):
        raise SystemExit(f"SCAN FAIL: {sampled} holds {len(samples)} lines, {probe_cycles} of {len(probes)} bits expected")

    # each chain's output against its input stream
    bits = 0
    lengths = []
    for chain, entry in sorted(expected.items()):
        output = "".join(line[chain_count - 1 - chain] for line in lines)
        stream = streams[chain]
        known = re.search(r"[01]", output)
        if not check(known is not None, f"chain {chain}: scan_out stays unknown for {cycles} cycles"):
            continue
        length = known.start()
        lengths.append(length)
        inverted = "".join("1" if bit == "0" else "0" for bit in stream)
        if not check(length == entry["length"], f"chain {chain}: first bit at scan_out after {length} cycles, {entry['length']} described"):
            continue
        returned = output[length:]
        candidates = {"true": stream[:cycles - length], "inverted": inverted[:cycles - length]}
        described = "inverted" if entry["inverted"] else "true"
        seen = next((name for name, candidate in candidates.items() if returned == candidate), "neither true nor inverted")
        if not check(seen == described, f"chain {chain}: scan_out returns the bits {seen}, {described} described; "
                     f"{sum(a != b for a, b in zip(returned, candidates[described]))} of {len(returned)} bits differ"):
            continue
        bits += len(returned)

    # every stage's input in the last cycles, against the bit that the description puts there
    first_cycle = cycles - probe_cycles
    wrong = {}
    for index, (_, chain, ahead, polarity, name) in enumerate(probes):
        for offset, line in enumerate(samples):
            bit = streams[chain][first_cycle + offset - ahead]
            if polarity:
                bit = "1" if bit == "0" else "0"
            if line[index] != bit:
                wrong.setdefault(chain, []).append(name)
                break
    for chain, names in sorted(wrong.items()):
        check(False, f"chain {chain}: {len(names)} stages hold other bits than described, the first {names[0]}")
    return bits, lengths, cycles, len(probes) - sum(len(names) for names in wrong.values())


def check_settings(description, label):
    settings = description["settings"]
    check(settings["enable"] == "scan_en" and settings["clock"] == "clk",
          f"{label}: the bench shifts on clk with scan_en, {description['path']} names {settings['clock']} and {settings['enable']}")
    check(settings["test_enable"] == settings["enable"],
          f"{label}: clock gates enabled by {settings['test_enable']}, and {settings['enable']} shifts")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check", help="trace the chains and shift patterns through them")
    run.add_argument("--level", choices=["slice", "top", "top-rtl"], required=True,
                     help="top-rtl simulates the RTL top with the slice netlist inside")
    run.add_argument("--netlist", help="netlist of the level (slice or top)")
    run.add_argument("--chains", help="chain description of the level")
    run.add_argument("--slice-netlist", help="slice netlist, for the top")
    run.add_argument("--slice-chains", help="slice chain description, for the top")
    run.add_argument("--work", required=True, help="build folder of the run")
    run.add_argument("--seed", type=int, default=1)
    skip = commands.add_parser("skip", help="write a copy of a netlist in which one flop is left off its chain")
    skip.add_argument("--netlist", required=True)
    skip.add_argument("--chains", required=True)
    skip.add_argument("--chain", type=int, required=True)
    skip.add_argument("--position", type=int, required=True, help="index of the flop to leave off")
    skip.add_argument("--output", required=True)
    alter = commands.add_parser("alter", help="write a copy of a slice chain description with one chain's scan_out "
                                              "polarity turned and another chain one flop short")
    alter.add_argument("--chains", required=True)
    alter.add_argument("--invert", type=int, required=True)
    alter.add_argument("--shorten", type=int, required=True)
    alter.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.command == "skip":
        skip_flop(arguments)
        return
    if arguments.command == "alter":
        alter_description(arguments)
        return
    os.makedirs(arguments.work, exist_ok=True)
    model_paths, cells = write_cell_models(os.path.join(arguments.work, "models"))
    blocks = {"fakeram7_128x64": macro_directions()}
    sources = model_paths + [os.path.join(root, "tb/reset/hlu_fault_pkg_none.sv"), os.path.join(root, "tb/models/fakeram7_128x64.sv")]

    # slice netlist and chains
    slice_path = arguments.netlist if arguments.level == "slice" else arguments.slice_netlist
    slice_chain_path = arguments.chains if arguments.level == "slice" else arguments.slice_chains
    if not slice_path or not slice_chain_path:
        raise SystemExit("SCAN FAIL: the slice netlist and its chain description are needed")
    slice_description = read_description(slice_chain_path, "hlu_slice")
    check_settings(slice_description, "hlu_slice")
    slice_netlist = read_netlist(slice_path, "hlu_slice")
    slice_design = Design(slice_netlist, cells, blocks)
    on_chain = trace_chains(slice_design, slice_description, "hlu_slice")
    flop_count, gate_count = check_membership(slice_design, on_chain, "hlu_slice", slice_description["settings"]["test_enable"])
    check_counts(slice_description, flop_count, gate_count, "hlu_slice")
    sources.append(slice_path)
    print(f"netlist {slice_path}: {len(slice_netlist.instances)} instances, {flop_count} flops, {gate_count} clock gates")

    if arguments.level == "slice":
        description = slice_description
        expected = slice_description["chains"]
        probes = probes_of(slice_description, "u_design")
        module = "hlu_slice"
        ports = slice_netlist.ports
        flops_on_chains = flop_count
        label = f"hlu_slice {slice_path}"
    elif arguments.level == "top":
        if not arguments.netlist or not arguments.chains:
            raise SystemExit("SCAN FAIL: the top netlist and its chain description are needed")
        slice_ports = {}
        for port, (direction, bounds) in slice_netlist.ports.items():
            for bit in port_bits(port, bounds):
                slice_ports[bit] = direction
        blocks["hlu_slice"] = slice_ports
        description = read_description(arguments.chains, "hlu_top")
        check_settings(description, "hlu_top")
        check(description["settings"] == slice_description["settings"],
              f"shift settings of {arguments.chains} and {slice_chain_path} differ")
        top_netlist = read_netlist(arguments.netlist, "hlu_top")
        top_design = Design(top_netlist, cells, blocks)
        slice_instances = [instance for instance in top_netlist.instances if top_design.master(instance) == "hlu_slice"]
        check(description["slices"] == ("hlu_slice", str(len(slice_instances)), str(len(slice_description["chains"]))),
              f"{arguments.chains} describes slices {description['slices']}, the netlist holds {len(slice_instances)} "
              f"and {slice_chain_path} {len(slice_description['chains'])} chains in each")
        top_on_chain = trace_chains(top_design, description, "hlu_top", slice_description)
        unused = [f"{instance} scan_in[{index}]" for instance in slice_instances for index in slice_description["chains"]
                  if (instance, f"scan_in[{index}]") not in top_on_chain]
        check(not unused, f"hlu_top: {len(unused)} slice chains on no chain of the top, such as {', '.join(unused[:5])}")
        top_flops, top_gates = check_membership(top_design, top_on_chain, "hlu_top", description["settings"]["test_enable"])
        check_counts(description, top_flops, top_gates, "hlu_top")
        print(f"netlist {arguments.netlist}: {len(top_netlist.instances)} instances, {top_flops} flops and {top_gates} clock gates of the top's own")
        expected = description["chains"]
        probes = probes_of(description, "u_design")
        module = "hlu_top"
        flops_on_chains = len(slice_instances) * flop_count + top_flops
        sources.append(arguments.netlist)
        ports = top_netlist.ports
        label = f"hlu_top {arguments.netlist} with hlu_slice {slice_path}"
    else:
        # The RTL top has no chains of its own yet (scan_out[143:128] is tied), so only the
        # 128 slice chains are simulated, with nothing probed inside.
        description = slice_description
        expected = {16 * n + k: slice_description["chains"][k] for n in range(8) for k in range(16)}
        probes = []
        module = "hlu_top"
        flops_on_chains = 8 * flop_count
        rtl = [os.path.join(root, "rtl/hlu_clock_gate.sv")] + sorted(glob.glob(os.path.join(root, "rtl/hlu_top*.sv")))
        sources += rtl
        ports = rtl_ports(os.path.join(root, "rtl/hlu_top.sv"), "hlu_top")
        label = f"RTL hlu_top with hlu_slice {slice_path}, slice chains only"

    traced_misses = len(failures)
    failures_printed.clear()
    bits, lengths, cycles, stages = simulate(arguments.work, sources, ports, module, expected, description["settings"], probes, arguments.seed)
    if failures:
        print(f"SCAN FAIL {label}: {traced_misses} misses in the netlist trace, {len(failures) - traced_misses} in simulation")
        sys.exit(1)
    print(f"SCAN PASS {label}: {len(expected)} chains, lengths {min(lengths)} to {max(lengths)} and polarities as in "
          f"{description['path']}, {flops_on_chains} flops on chains, {bits} bits returned exactly over {cycles} shift cycles "
          f"of {description['settings']['period']:g} ns, {stages} stage inputs as described in the last {probe_cycles} cycles")


def skip_flop(arguments):
    description = read_description(arguments.chains, "hlu_slice")
    flops = [element[1] for element in description["chains"][arguments.chain]["elements"] if element[0] == "flop"]
    skipped = flops[arguments.position]
    following = flops[arguments.position + 1]
    with open(arguments.netlist) as file:
        text = file.read()

    def si_of(name):
        escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
        match = re.search(r"\b\w+ " + re.escape(escaped) + r"\s*\((.*?)\);", text, re.S)
        if match is None:
            raise SystemExit(f"no instance {name} in {arguments.netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        return match, pin

    _, skipped_pin = si_of(skipped)
    following_match, following_pin = si_of(following)
    start = following_match.start(1) + following_pin.start(1)
    end = following_match.start(1) + following_pin.end(1)
    text = text[:start] + skipped_pin.group(1) + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"{arguments.output}: SI of {following} now takes {skipped_pin.group(1).strip()}, so {skipped} is left off chain {arguments.chain}")


def alter_description(arguments):
    description = read_description(arguments.chains, "hlu_slice")
    for chain in (arguments.invert, arguments.shorten):
        if chain not in description["chains"] or description["chains"][chain]["elements"][-1][0] != "flop":
            raise SystemExit(f"SCAN FAIL: {arguments.chains} has no chain {chain} that ends in a flop")
    with open(arguments.chains) as file:
        lines = file.read().splitlines()
    output = []
    chain = None
    for line in lines:
        match = re.fullmatch(chain_pattern, line)
        if match:
            if chain == arguments.shorten:
                output.pop()
            chain = int(match.group(1))
            length = int(match.group(4)) - (chain == arguments.shorten)
            polarity = match.group(5)
            if chain == arguments.invert:
                polarity = "true" if polarity == "inverted" else "inverted"
            line = f"chain {chain} scan_in[{chain}] scan_out[{chain}] length {length} {polarity}"
        elif re.fullmatch(header_patterns["scan_flops"], line):
            line = f"scan_flops {description['flops'] - 1}"
        output.append(line)
    if chain == arguments.shorten:
        output.pop()
    with open(arguments.output, "w") as file:
        file.write("\n".join(output) + "\n")
    print(f"{arguments.output}: chain {arguments.invert} described with its scan_out polarity turned, "
          f"chain {arguments.shorten} one flop short")


if __name__ == "__main__":
    main()
