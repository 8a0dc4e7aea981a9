#!/usr/bin/env python3
"""Writes the values of the flow settings that a script names, if they changed.

A stage depends on this file for each of its scripts, so a setting's change redoes exactly the
stages whose scripts read it. The scripts that it sources from flow/ count too, with their
content. Thread counts are left out: they change no stage's inputs.
"""
import hashlib
import os
import re
import sys
from pathlib import Path

script, output = Path(sys.argv[1]), Path(sys.argv[2])
pending, seen = [script], []
while pending:
    path = pending.pop()
    if path in seen:
        continue
    seen.append(path)
    pending += [Path(name) for name in re.findall(r"^\s*source\s+(flow/\S+\.tcl)\s*$", path.read_text(), re.M)]

names = set()
for path in seen:
    names |= set(re.findall(r"\b(?:SLICE|TOP|FLAT|SCAN|TARGETS)_[A-Z0-9_]+\b", path.read_text()))
names -= {"SLICE_THREADS", "TOP_THREADS"}
text = "".join(f"{name}={os.environ[name]}\n" for name in sorted(names) if name in os.environ)
text += "".join(f"source {path} {hashlib.sha256(path.read_bytes()).hexdigest()}\n" for path in sorted(seen[1:]))
if not output.exists() or output.read_text() != text:
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
