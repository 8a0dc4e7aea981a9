#!/usr/bin/env python3
"""Proves that a mutant changes no port of its level, with every module outside the proof cut out."""
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGNS = {"slice": ("hlu_slice", "designs/hlu_slice.json"), "top": ("hlu_top", "design.json")}
KIT_CELLS = ["ICGx1_ASAP7_75t_L", "fakeram7_128x64"]
CLOCK_GATE = "ICGx1_ASAP7_75t_L"

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["equivalence", "invariant"])
parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
parser.add_argument("--keep", nargs="+", required=True, help="modules read as RTL; every other module is cut out")
parser.add_argument("--gold-patch", action="append", default=[], help="patch on the RTL copy under proof")
parser.add_argument("--gate-patch", action="append", default=[], help="patch that makes the mutant (equivalence)")
parser.add_argument("--check", help="bound invariant (invariant)")
parser.add_argument("--tie-low", action="append", default=[], help="input held at 0 in both copies")
parser.add_argument("--depth", type=int, default=3, help="induction depth (invariant) or induction frames (equivalence)")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for the prover")
parser.add_argument("--engine", choices=["dprove", "pdr"], default="dprove",
                    help="ABC's dprove on the miter, or PDR on every compared bit after signal correspondence (equivalence)")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
# the tools run inside the work folder, so every path in their scripts is absolute
arguments.work = os.path.abspath(arguments.work)


def run(command, log, timeout=None):
    with open(log, "w") as file:
        process = subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT, cwd=arguments.work,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the solvers run as children of sby
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def fail(message):
    print(f"PROOF ERROR  {message}")
    sys.exit(2)


def verdict(word, message):
    print(f"PROOF {word}  {arguments.level}: {message}")
    sys.exit({"PASS": 0, "FAIL": 1}.get(word, 2))


def copy_rtl(name, patches):
    folder = os.path.join(arguments.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), folder)
    for patch in patches:
        with open(os.path.join(ROOT, patch)) as file:
            result = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=file, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply: {result.stdout}{result.stderr}")
    if patches and subprocess.run(["diff", "-rq", os.path.join(ROOT, "rtl"), folder], capture_output=True).returncode == 0:
        fail(f"{' '.join(patches)} leave the RTL as it is")
    return folder


def gate_cell(kind, connections):
    parameters = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
    directions = {"A": "input", "Y": "output"}
    if "B" in connections:
        parameters.update({"B_SIGNED": "0", "B_WIDTH": "1"})
        directions["B"] = "input"
    return {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": directions, "connections": connections}


def enable_flops(path):
    """Turns every flop behind a kit clock gate into an enable flop on the gate's own clock."""
    with open(path) as file:
        design = json.load(file)
    converted = 0
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        gates = {key: cell for key, cell in cells.items() if cell["type"] == CLOCK_GATE}
        if not gates:
            continue
        next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

        loads = {}
        for key, cell in cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    for bit in bits:
                        loads.setdefault(bit, []).append((key, port))
        for port in module.get("ports", {}).values():
            for bit in port["bits"]:
                loads.setdefault(bit, []).append((None, port["direction"]))

        # The gate's latch is open while CLK is low, so the gated clock rises with CLK exactly
        # when ENA or SE was high before the edge, and a flop on CLK enabled by ENA | SE loads
        # in the same cycles.
        for key, gate in gates.items():
            enable = [next_bit]
            next_bit += 1
            cells[f"$clock_gate_enable_{key}"] = gate_cell("$or", {"A": gate["connections"]["ENA"],
                                                                    "B": gate["connections"]["SE"], "Y": enable})
            for load, port in loads.get(gate["connections"]["GCLK"][0], []):
                if load is None or cells[load]["type"] not in ("$dff", "$dffe") or port != "CLK":
                    where = "a port" if load is None else f"{cells[load]['type']} {load} at {port}"
                    fail(f"{name}: the gated clock of {key} drives {where}, not only flop clocks")
                flop = cells[load]
                if int(flop["parameters"]["CLK_POLARITY"], 2) != 1:
                    fail(f"{name}: {load} behind {key} takes the falling edge")
                if flop["type"] == "$dffe":
                    own = flop["connections"]["EN"]
                    if int(flop["parameters"]["EN_POLARITY"], 2) == 0:
                        inverted = [next_bit]
                        next_bit += 1
                        cells[f"$clock_gate_invert_{load}"] = gate_cell("$not", {"A": own, "Y": inverted})
                        own = inverted
                    both = [next_bit]
                    next_bit += 1
                    cells[f"$clock_gate_and_{load}"] = gate_cell("$and", {"A": own, "B": enable, "Y": both})
                    flop["connections"]["EN"] = both
                else:
                    flop["type"] = "$dffe"
                    flop["connections"]["EN"] = enable
                    flop["port_directions"]["EN"] = "input"
                flop["parameters"]["EN_POLARITY"] = "1"
                flop["connections"]["CLK"] = gate["connections"]["CLK"]
            del cells[key]
            converted += 1
    with open(path, "w") as file:
        json.dump(design, file)
    return converted


def read_level(name, rtl, extra):
    """Reads the level from a copy of rtl/, with every module outside --keep cut into ports."""
    top, design_file = DESIGNS[arguments.level]
    with open(os.path.join(ROOT, design_file)) as file:
        files = json.load(file)["files"]
    modules = [os.path.splitext(os.path.basename(path))[0] for path in files if not path.endswith("_pkg.sv")]
    unknown = [module for module in arguments.keep if module not in modules]
    if unknown or top not in arguments.keep:
        fail(f"--keep must name {top} and modules of {design_file}, not {' '.join(unknown)}")
    cut = [module for module in modules if module not in arguments.keep]
    sources = [os.path.join(ROOT, "formal/kit_cells.sv")] + [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in files]
    sources += [os.path.join(ROOT, path) for path in extra]
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in cut + KIT_CELLS)
    cut_cells = " ".join(f"t:{module}" for module in cut + KIT_CELLS if module != CLOCK_GATE)
    script = os.path.join(arguments.work, f"{name}.ys")
    with open(script, "w") as file:
        file.write(f"read_slang --threads 1 --top {top} {blackboxes} {' '.join(sources)}\n")
        file.write(f"hierarchy -top {top}\nproc\nflatten\nmemory\n")
        if arguments.mode == "equivalence":
            file.write("chformal -remove\n")
        file.write(f"opt_clean\nexpose -evert {cut_cells}\ndelete =A:blackbox\nrename {top} {name}\n")
        file.write(f"tee -o {name}.stat stat\nwrite_json {name}.json\n")
    if run(["yosys", "-q", "-s", script], os.path.join(arguments.work, f"{name}.log")) != 0:
        fail(f"yosys could not read {name}, see {arguments.work}/{name}.log")
    return enable_flops(os.path.join(arguments.work, f"{name}.json")), cut


def tie_low(name):
    return "".join(f"cd {name}; delete -input w:{port}; connect -set {port} 1'b0; cd ..; " for port in arguments.tie_low)


os.makedirs(arguments.work, exist_ok=True)
for tool in ["yosys", "yosys-abc", "sby", "patch"]:
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

# equivalence: miter of the two copies from a start of zeros, sequential equivalence in ABC
if arguments.mode == "equivalence":
    if not arguments.gate_patch:
        fail("equivalence needs --gate-patch")
    gates, cut = read_level("gold", copy_rtl("gold_rtl", arguments.gold_patch), [])
    read_level("gate", copy_rtl("gate_rtl", arguments.gold_patch + arguments.gate_patch), [])
    print(f"proof: {arguments.level} with {' '.join(arguments.keep)} as RTL, {len(cut)} modules cut out, "
          f"{gates} clock gates as flop enables")
    script = os.path.join(arguments.work, "miter.ys")
    with open(script, "w") as file:
        file.write(f"read_json gold.json\nread_json gate.json\n{tie_low('gold')}{tie_low('gate')}\n")
        file.write("miter -equiv -flatten gold gate miter\nhierarchy -top miter\nsetundef -zero -init\n")
        file.write("tee -o miter.stat stat\nasync2sync\ndffunmap\nformalff -clk2ff\ntechmap\nopt -fast\naigmap\n")
        file.write("write_aiger -zinit -map miter.aim miter.aig\n")
    if run(["yosys", "-q", "-s", script], os.path.join(arguments.work, "miter.log")) != 0:
        fail(f"yosys could not build the miter, see {arguments.work}/miter.log")
    with open(os.path.join(arguments.work, "miter.aim")) as file:
        if any(line.startswith("init ") for line in file):
            fail("the miter has flops without a zero start")
    log = os.path.join(arguments.work, f"{arguments.engine}.log")
    if arguments.engine == "dprove":
        engine = f"dprove -v -F {arguments.depth} -T {arguments.timeout}"
        proved, differ = r"^Networks are equivalent", r"^Networks are not equivalent"
    else:
        # One output for each compared bit, and one kept of each group with isomorphic cones
        # (the 64 bits of a lane, say), which leaves PDR a small model.
        engine = f"orpos -r; &get; &scl; &scorr -C 1000 -F {arguments.depth}; &iso; &put; print_stats; pdr -T {arguments.timeout}"
        proved, differ = r"^Property proved", r"^Output \d+ of miter .* was asserted"
    status = run(["yosys-abc", "-c", f"read_aiger miter.aig; print_stats; strash; {engine}"], log, arguments.timeout + 600)
    with open(log) as file:
        text = re.sub(r"\x1b\[[0-9;]*m", "", file.read())
    lines = [line for line in text.splitlines() if re.search(r"Latches|i/o =|equivalence classes|Networks are|was asserted|Property", line)]
    print("\n".join(lines[-4:]))
    if status is None:
        verdict("UNDECIDED", f"ABC ran past {arguments.timeout + 600} s")
    if re.search(proved, text, re.M):
        verdict("PASS", "the mutant changes no output from a start of zeros")
    if re.search(differ, text, re.M | re.I):
        verdict("FAIL", f"the outputs differ, see {log}")
    verdict("UNDECIDED", f"no verdict from ABC, see {log}")

# invariant: properties bound into the RTL, k-induction from a start of zeros
if not arguments.check:
    fail("invariant needs --check")
gates, cut = read_level("design", copy_rtl("rtl", arguments.gold_patch), [arguments.check])
print(f"proof: {arguments.level} with {' '.join(arguments.keep)} as RTL, {len(cut)} modules cut out, "
      f"{gates} clock gates as flop enables")
script = os.path.join(arguments.work, "prepare.ys")
with open(script, "w") as file:
    file.write(f"read_json design.json\n{tie_low('design')}\nhierarchy -top design\nsetundef -zero -init\n")
    file.write("select -assert-min 1 t:$check t:$assert\nwrite_rtlil design.il\n")
if run(["yosys", "-q", "-s", script], os.path.join(arguments.work, "prepare.log")) != 0:
    fail(f"yosys found no property or could not prepare the design, see {arguments.work}/prepare.log")
with open(os.path.join(arguments.work, "invariant.sby"), "w") as file:
    file.write(f"[options]\nmode prove\ndepth {arguments.depth}\ntimeout {arguments.timeout}\n\n[engines]\nsmtbmc yices\n\n")
    file.write("[script]\nread_rtlil design.il\nprep -top design\n\n[files]\ndesign.il\n")
log = os.path.join(arguments.work, "sby.log")
status = run(["sby", "-f", "invariant.sby"], log, arguments.timeout + 600)
with open(log) as file:
    text = file.read()
print("\n".join(line for line in text.splitlines() if "summary:" in line and ("returned" in line or "assertion" in line or "proof" in line)))
if status is None:
    verdict("UNDECIDED", f"sby ran past {arguments.timeout + 600} s")
if re.search(r"DONE \(PASS", text):
    verdict("PASS", "every property holds in every state reachable from a start of zeros")
if re.search(r"DONE \(FAIL", text):
    verdict("FAIL", f"a property fails, see {log}")
verdict("UNDECIDED", f"no proof, see {log}")
