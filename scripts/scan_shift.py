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
top_chains = range(128, 144)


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


# chain descriptions

def read_chains(path):
    if not os.path.exists(path):
        raise SystemExit(f"SCAN FAIL: chain description {path} does not exist")
    chains = {}
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) (inverted|true)", text)
            if match:
                chain, port_in, port_out, length, polarity = match.groups()
                if not chain == port_in == port_out:
                    raise SystemExit(f"SCAN FAIL: {path}:{number}: chain {chain} on scan_in[{port_in}] and scan_out[{port_out}]")
                if int(chain) in chains:
                    raise SystemExit(f"SCAN FAIL: {path}:{number}: chain {chain} described twice")
                current = {"length": int(length), "inverted": polarity == "inverted", "flops": []}
                chains[int(chain)] = current
                continue
            if current is None or not line[0].isspace() or " " in text:
                raise SystemExit(f"SCAN FAIL: {path}:{number}: unparsed line '{text}'")
            current["flops"].append(re.sub(r"\\(.)", r"\1", text))
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise SystemExit(f"SCAN FAIL: {path}: chain {chain} has length {entry['length']} and lists {len(entry['flops'])} flops")
    return chains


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


def trace_chains(design, chains, label, through_blocks=None):
    """Follows each chain from scan_in to scan_out and holds it to its description."""
    through_blocks = through_blocks or {}
    on_chain = {}

    def scan_terminal(instance, pin):
        kind = design.kind(instance)
        return (kind == "scan flop" and pin == "SI") or (kind == "block" and pin.startswith("scan_in["))

    for chain, entry in sorted(chains.items()):
        net = design.netlist.find(f"scan_in[{chain}]")
        if net not in design.input_ports:
            check(False, f"{label} chain {chain}: no port scan_in[{chain}]")
            continue
        order = []
        inversions = 0
        while True:
            reached = design.forward(net, scan_terminal)
            if len(reached) != 1:
                names = ", ".join(f"{what[0]} {what[1]}" for what, _ in reached) or "nothing"
                check(False, f"{label} chain {chain}: after {len(order)} flops the chain reaches {names}")
                break
            (instance, pin), steps = reached[0]
            inversions += steps
            if instance == "port":
                check(pin == f"scan_out[{chain}]", f"{label} chain {chain} ends at {pin}, not scan_out[{chain}]")
                break
            if design.kind(instance) == "block":
                expected = through_blocks.get(chain)
                if check(expected == (instance, pin), f"{label} chain {chain} enters {instance} at {pin}, expected {expected}"):
                    index = int(re.search(r"\[(\d+)\]", pin).group(1))
                    order.append((instance, index))
                net = design.pins.get((instance, f"scan_out[{pin[8:-1]}]"))
                if net is None:
                    check(False, f"{label} chain {chain}: {instance} has no scan_out connected")
                    break
                continue
            if instance in order:
                check(False, f"{label} chain {chain} loops at {instance}")
                break
            order.append(instance)
            inversions += 1
            net = design.pins[(instance, "QN")]

        if chain in through_blocks:
            check(order == [(through_blocks[chain][0], chain % 16)], f"{label} chain {chain} passes {order}, not only {through_blocks[chain][0]}")
            continue
        for instance in order:
            on_chain.setdefault(instance, []).append(chain)
        flops = [instance for instance in order if isinstance(instance, str)]
        if check(len(flops) == entry["length"], f"{label} chain {chain}: {len(flops)} flops in the netlist, {entry['length']} described"):
            mismatch = next((index for index, (traced, listed) in enumerate(zip(flops, entry["flops"])) if traced != listed), None)
            check(mismatch is None, f"{label} chain {chain}: flop {mismatch} is {flops[mismatch] if mismatch is not None else ''} in the netlist, "
                  f"{entry['flops'][mismatch] if mismatch is not None else ''} in the description")
        check(bool(inversions % 2) == entry["inverted"], f"{label} chain {chain}: {inversions} inversions, described as {'inverted' if entry['inverted'] else 'true'}")
    return on_chain


def check_membership(design, on_chain, label):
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
    summary([instance for instance in flops if len(on_chain.get(instance, [])) > 1], "flops on more than one chain")
    summary([instance for instance in flops if design.kind(instance) == "flop"], "flops without scan")
    enables = []
    for instance in gates + [flop for flop in flops if design.kind(flop) == "scan flop"]:
        net = design.pins.get((instance, "SE"))
        port, inversions = design.source_port(net) if net else (None, 0)
        if port != "scan_en" or inversions != 0:
            enables.append(instance)
    summary(enables, "flops or clock gates whose SE is not scan_en")
    return len(flops), len(gates)


# simulation

def write_wrapper(path, module, ports, chains):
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
    lines += ["  );", "", "endmodule", ""]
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


def simulate(work, sources, top_ports, module, expected, seed):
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
    write_wrapper(os.path.join(work, "scan_dut.v"), module, top_ports, chain_count)

    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={chain_count}", f"-Pscan_shift_tb.CYCLES={cycles}",
               os.path.join(root, "tb/scan/scan_shift_tb.sv"), os.path.join(work, "scan_dut.v")] + sources
    with open(os.path.join(work, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"SCAN FAIL: iverilog stopped (exit {result.returncode}), see {work}/compile.log")
    capture = os.path.join(work, "capture.txt")
    if os.path.exists(capture):
        os.remove(capture)
    with open(os.path.join(work, "simulate.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", image, f"+patterns={patterns}", f"+capture={capture}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise SystemExit(f"SCAN FAIL: vvp stopped (exit {result.returncode}), see {work}/simulate.log")
    with open(capture) as file:
        lines = [line.strip() for line in file]
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        raise SystemExit(f"SCAN FAIL: {capture} holds {len(lines)} lines, {cycles} expected")

    # compare each chain's output with its input stream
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
        sent = inverted if entry["inverted"] else stream
        returned = output[length:]
        wanted = sent[:cycles - length]
        if not check(length == entry["length"] and returned == wanted,
                     f"chain {chain}: first pattern bit after {length} cycles, {entry['length']} described; "
                     f"{sum(a != b for a, b in zip(returned, wanted))} of {len(wanted)} bits differ"):
            for delay in range(cycles - 8):
                for name, candidate in (("true", stream), ("inverted", inverted)):
                    if output[delay:] == candidate[:cycles - delay]:
                        print(f"      chain {chain} returns its pattern {name} after {delay} cycles")
            continue
        bits += len(wanted)
    return bits, lengths, cycles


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
    arguments = parser.parse_args()

    if arguments.command == "skip":
        skip_flop(arguments)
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
    slice_chains = read_chains(slice_chain_path)
    check(sorted(slice_chains) == list(range(16)), f"{slice_chain_path} describes chains {sorted(slice_chains)}, not 0 to 15")
    slice_netlist = read_netlist(slice_path, "hlu_slice")
    slice_design = Design(slice_netlist, cells, blocks)
    on_chain = trace_chains(slice_design, slice_chains, "hlu_slice")
    flop_count, gate_count = check_membership(slice_design, on_chain, "hlu_slice")
    sources.append(slice_path)
    print(f"netlist {slice_path}: {len(slice_netlist.instances)} instances, {flop_count} flops, {gate_count} clock gates")

    if arguments.level == "slice":
        expected = slice_chains
        module = "hlu_slice"
        ports = slice_netlist.ports
        flops_on_chains = flop_count
        label = f"hlu_slice {slice_path}"
    else:
        slice_ports = {}
        for port, (direction, bounds) in slice_netlist.ports.items():
            for bit in port_bits(port, bounds):
                slice_ports[bit] = direction
        blocks["hlu_slice"] = slice_ports
        expected = {16 * n + k: dict(slice_chains[k], flops=[]) for n in range(8) for k in range(16)}
        module = "hlu_top"
        flops_on_chains = 8 * flop_count
        if arguments.level == "top":
            if not arguments.netlist or not arguments.chains:
                raise SystemExit("SCAN FAIL: the top netlist and its chain description are needed")
            top_chains_described = read_chains(arguments.chains)
            check(sorted(top_chains_described) == list(top_chains),
                  f"{arguments.chains} describes chains {sorted(top_chains_described)}, not 128 to 143")
            top_netlist = read_netlist(arguments.netlist, "hlu_top")
            top_design = Design(top_netlist, cells, blocks)
            for n in range(8):
                instance = f"gen_slice[{n}].u_slice"
                check(top_netlist.instances.get(instance, ("",))[0] == "hlu_slice", f"hlu_top has no hlu_slice {instance}")
            through = {16 * n + k: (f"gen_slice[{n}].u_slice", f"scan_in[{k}]") for n in range(8) for k in range(16)}
            top_on_chain = trace_chains(top_design, {**expected, **top_chains_described}, "hlu_top", through)
            top_flops, top_gates = check_membership(top_design, top_on_chain, "hlu_top")
            print(f"netlist {arguments.netlist}: {len(top_netlist.instances)} instances, {top_flops} flops and {top_gates} clock gates of the top's own")
            expected.update(top_chains_described)
            flops_on_chains += top_flops
            sources.append(arguments.netlist)
            ports = top_netlist.ports
            label = f"hlu_top {arguments.netlist} with hlu_slice {slice_path}"
        else:
            # The RTL top has no chains of its own yet (scan_out[143:128] is tied), so only the
            # 128 slice chains are simulated.
            rtl = [os.path.join(root, "rtl/hlu_clock_gate.sv")] + sorted(glob.glob(os.path.join(root, "rtl/hlu_top*.sv")))
            sources += rtl
            ports = rtl_ports(os.path.join(root, "rtl/hlu_top.sv"), "hlu_top")
            label = f"RTL hlu_top with hlu_slice {slice_path}, slice chains only"

    traced_misses = len(failures)
    failures_printed.clear()
    bits, lengths, cycles = simulate(arguments.work, sources, ports, module, expected, arguments.seed)
    if failures:
        print(f"SCAN FAIL {label}: {traced_misses} misses in the netlist trace, {len(failures) - traced_misses} in simulation")
        sys.exit(1)
    print(f"SCAN PASS {label}: {len(expected)} chains, lengths {min(lengths)} to {max(lengths)} as described, "
          f"{flops_on_chains} flops on chains, {bits} bits returned exactly over {cycles} shift cycles")


def skip_flop(arguments):
    chains = read_chains(arguments.chains)
    flops = chains[arguments.chain]["flops"]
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


if __name__ == "__main__":
    main()
