#!/usr/bin/env python3
"""Verdicts of the steps of make signoff; fails unless every step passed."""
import sys
from pathlib import Path

folder = Path(sys.argv[1])
failed = 0
for name in sys.argv[2:]:
    done = folder / f"{name}.done"
    if not done.exists():
        print(f"FAIL  {name}: no verdict, the step did not run")
        failed += 1
        continue
    fields = done.read_text().split()
    if len(fields) != 2 or fields[0] not in ("pass", "FAIL") or not fields[1].isdigit():
        print(f"FAIL  {name}: unreadable verdict {done.read_text().strip()!r}")
        failed += 1
        continue
    verdict, seconds = fields
    print(f"{verdict:4}  {name} ({int(seconds) // 60} min {int(seconds) % 60} s), log {folder / (name + '.log')}")
    if verdict != "pass":
        failed += 1
print(f"signoff steps: {len(sys.argv) - 2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
