#!/usr/bin/env python3
"""Counts the register data pins that have a setup and a hold check in each mode of a level.

The modes and their constraints come from the level's sign-off configuration, so the count reads
the same files as sign-off, flat timing and the hand-off. Every mode runs in an openroad session of
its own. The check fails when shift times fewer pins than func in any kind of check, when a session
fails or prints no count, or when a mode times no pin at all.
"""
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--config", required=True, help="sign-off configuration, such as signoff/hlu_slice.toml")
parser.add_argument("--design", required=True, help="placed database (.odb) or synthesized netlist (.v)")
parser.add_argument("--top", help="module to link, for a netlist")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--extra", action="append", default=[], metavar="MODE=SDC",
                    help="one more constraint file read after a mode's own")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

MAIN = "func"
SHIFT = "shift"
KINDS = ("setup", "hold", "both")
COUNT = re.compile(r"^registers (\d+) data_pins (\d+) setup (\d+) hold (\d+) both (\d+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


with open(arguments.config, "rb") as stream:
    modes = {mode["name"]: list(mode["sdc"]) for mode in tomllib.load(stream).get("mode", [])}
for mode, path in (extra.split("=", 1) for extra in arguments.extra):
    if mode not in modes:
        sys.exit(f"REGISTER CHECKS FAIL: --extra names mode {mode}, which {arguments.config} lacks")
    modes[mode].append(path)
for needed in (MAIN, SHIFT):
    if needed not in modes:
        sys.exit(f"REGISTER CHECKS FAIL: {arguments.config} has no mode {needed}")

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
counts = {}
for mode, sdc in modes.items():
    result = out / f"{mode}.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_DESIGN=arguments.design, CHECK_SDC=" ".join(sdc),
                       CHECK_LIBERTY=" ".join(arguments.liberty), CHECK_OUT=str(result),
                       CHECK_TOP=arguments.top or "")
    log = out / f"{mode}.log"
    with open(log, "w") as stream:
        tool = ["openroad", "-exit", "-no_init"] if arguments.design.endswith(".odb") else ["sta", "-exit", "-no_init"]
        status = subprocess.run(tool + ["-threads", "1", "flow/register_checks.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not result.exists():
        fail(f"{mode}: the session failed (exit {status}), see {log}")
        continue
    match = COUNT.match(result.read_text().strip())
    if match is None:
        fail(f"{mode}: unparsed count in {result}")
        continue
    registers, pins, setup, hold, both = map(int, match.groups())
    counts[mode] = {"setup": setup, "hold": hold, "both": both}
    print(f"{mode:6} {registers} registers, {pins} data pins: {setup} with setup, {hold} with hold, {both} with both,"
          f" sdc {' '.join(sdc)}")
    if both == 0:
        fail(f"{mode}: no register data pin has a setup and a hold check")

if MAIN in counts and SHIFT in counts:
    for kind in KINDS:
        if counts[SHIFT][kind] < counts[MAIN][kind]:
            fail(f"{SHIFT} times {counts[SHIFT][kind]} register data pins with {kind}, {MAIN} "
                 f"{counts[MAIN][kind]}: {counts[MAIN][kind] - counts[SHIFT][kind]} fewer")

if failures:
    print(f"REGISTER CHECKS FAIL: {len(failures)} failures")
    sys.exit(1)
print(f"REGISTER CHECKS PASS: {SHIFT} times at least as many register data pins as {MAIN} in every kind")
