#!/usr/bin/env python3
"""Writes the hand-off views of one signed-off level and the manifest over every level."""
import argparse
import csv
import hashlib
import shutil
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

CORNERS = ("slow", "fast")

# hand-off name, file in the level's build folder
LEVELS = {
    "hlu_slice": {
        "build": "build/hlu_slice",
        "config": "signoff/hlu_slice.toml",
        "files": [
            ("hlu_slice.gds", "6_final.gds"),
            ("hlu_slice.lef", "hlu_slice.lef"),
            ("hlu_slice_slow.lib", "hlu_slice_slow.lib"),
            ("hlu_slice_typical.lib", "hlu_slice_typical.lib"),
            ("hlu_slice_fast.lib", "hlu_slice_fast.lib"),
            ("hlu_slice.v", "6_final.v"),
        ],
        "spef": "5_2_eco.spef",
        "title": "Loader slice (hlu_slice)",
        "spef_note": "The SLVT-twin stage after it swaps cells of the same footprint and pins, so no wire has"
                     " changed since.",
        "outline": "The bank outline of the model's LEF sets the slice outline",
        "timing": "Every arc through a bank in the slice's slow, typical and fast Liberty",
    },
    "hlu_top": {
        "build": "build/hlu_top",
        "config": "signoff/hlu_top.toml",
        "files": [
            ("hlu_top.gds", "6_final.gds"),
            ("hlu_top.v", "6_final.v"),
        ],
        "spef": "6_final.spef",
        "title": "Halo load unit top (hlu_top), with the eight slices merged into its GDS",
        "spef_note": "",
        "outline": "The bank outline of the model's LEF sets the slice outline, and so the length of the strip",
        "timing": "Every path through a bank, timed through the slice's Liberty,",
    },
}

# figures of runs/signoff.csv that rest on the SRAM model
ESTIMATED = [
    ("setup_slack_ns", "setup slack", 1000.0, "ps"),
    ("hold_slack_ns", "hold slack", 1000.0, "ps"),
    ("power_mw", "power", 1.0, "mW"),
    ("die_area_um2", "die area", 1.0, "um2"),
]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *arguments):
    result = subprocess.run(["git", *arguments], cwd=root, capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def commit_name(root):
    commit = git(root, "rev-parse", "--short", "HEAD").strip()
    if git(root, "status", "--porcelain"):
        commit += "-dirty"
    return commit


# A level is handed off only once its sign-off figures stand in runs/signoff.csv.
def signoff_figures(root, level):
    path = root / "runs/signoff.csv"
    if not path.is_file():
        raise HandoffError(f"{path} is missing, so no level can be shown to be signed off")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not {"name", "figure", "value"} <= set(reader.fieldnames):
            raise HandoffError(f"{path} has no header name,figure,value")
        figures = {row["figure"]: row["value"] for row in reader if row["name"] == level}
    if not figures:
        raise HandoffError(f"runs/signoff.csv has no row for {level}: {level} is not signed off, so it has no"
                           f" hand-off views")
    missing = [key for key, *_ in ESTIMATED if key not in figures]
    if missing:
        raise HandoffError(f"runs/signoff.csv has no {', '.join(missing)} for {level}")
    return figures


def mode_constraints(root, level):
    path = root / LEVELS[level]["config"]
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise HandoffError(f"cannot read {path}: {error}")
    modes = [(mode.get("name"), mode.get("sdc")) for mode in config.get("mode", [])]
    if not modes:
        raise HandoffError(f"{path} names no mode")
    for name, sources in modes:
        if not name or not isinstance(sources, list) or not sources:
            raise HandoffError(f"{path} has a mode without a name or SDC files")
    return modes


def write_sdc(root, level, mode, sources, target):
    with open(target, "w") as output:
        output.write(f"# {level} {mode} mode, written by scripts/handoff.py from {' then '.join(sources)}\n")
        for source in sources:
            text = (root / source).read_text()
            output.write(text if text.endswith("\n") else text + "\n")


def write_notes(level, run, figures, files, spef, modes, target):
    settings = LEVELS[level]
    build = settings["build"]
    lines = textwrap.wrap(f"{settings['title']}, hand-off views of run {run}. scripts/handoff.py writes them"
                          " from the level's finished databases, and MANIFEST.txt one folder up gives the commit,"
                          " sizes and checksums.", 100)
    lines += ["", "Files", ""]
    lines += [f"  {name:<28} {build}/{source}" for name, source in files]
    lines += [f"  {level + '_' + corner + '.spef':<28} {build}/{spef}" for corner in CORNERS]
    lines += [f"  {level + '_' + mode + '.sdc':<28} {' then '.join(sources)}" for mode, sources in modes]
    spef_names = " and ".join(f"{level}_{corner}.spef" for corner in CORNERS)
    paragraphs = [
        ("Parasitics", f"The ASAP7 kit has one set of RC rules, so one extraction serves every corner. {spef_names}"
                       f" are the same extraction ({build}/{spef}), written once for each corner name."
                       f" {settings['spef_note']}"),
        ("Constraints", f"Each mode's SDC is the mode's own file followed by the level's common file, in the order"
                        f" that {settings['config']} reads them. The common file sources /opt/signoff/sdc.tcl,"
                        " which sets the port delays against the layout's mean clock arrival (at_mean_arrival), so"
                        " a tool without that file must replace this reference with its own."),
        ("Estimates", "The banks are fakeram7_128x64, an abstract SRAM model with a typical-only Liberty and no"
                      " layout. Every figure that rests on it is an estimate:"),
    ]
    for heading, text in paragraphs:
        lines += ["", heading, "", *textwrap.wrap(text, 100)]
    items = [
        f"Timing. The model's delays carry a 10% derate at every corner. {settings['timing']} rests on them.",
        f"Layout. {settings['outline']}. The banks are empty cells in the GDS, so DRC and LVS see them as black"
        " boxes.",
        "Power. The banks count at the model's Liberty power and the specification's 3 mW for each SRAM.",
    ]
    lines.append("")
    for item in items:
        lines += textwrap.wrap(item, 100, initial_indent="* ", subsequent_indent="  ")
    lines += ["", f"Figures of run {run} (runs/signoff.csv) that are estimates:", ""]
    for key, label, scale, unit in ESTIMATED:
        value = float(figures[key]) * scale
        text = f"{value:+.1f}" if key.endswith("slack_ns") else f"{value:,.2f}"
        lines.append(f"  {label:<12} {text} {unit} (estimate)")
    target.write_text("\n".join(lines) + "\n")


def build_level(root, out, level, run):
    figures = signoff_figures(root, level)
    if not run:
        raise HandoffError(f"no run is named for {level}; set HANDOFF_{level.split('_')[1].upper()}_RUN")
    modes = mode_constraints(root, level)

    settings = LEVELS[level]
    build = root / settings["build"]
    inputs = [build / source for _, source in settings["files"]] + [build / settings["spef"]]
    inputs += [root / source for _, sources in modes for source in sources]
    missing = [str(path.relative_to(root)) for path in inputs if not path.is_file()]
    if missing:
        raise HandoffError(f"missing for {level}: {', '.join(missing)} (the hand-off builds no flow stage)")
    commit = commit_name(root)

    # Written into a folder of its own and moved into place, so a failed run leaves the last views as they were.
    staging = out / f".{level}.partial"
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    for name, source in settings["files"]:
        shutil.copyfile(build / source, staging / name)
    for corner in CORNERS:
        shutil.copyfile(build / settings["spef"], staging / f"{level}_{corner}.spef")
    for mode, sources in modes:
        write_sdc(root, level, mode, sources, staging / f"{level}_{mode}.sdc")
    write_notes(level, run, figures, settings["files"], settings["spef"], modes, staging / "NOTES.txt")

    final = out / level
    shutil.rmtree(final, ignore_errors=True)
    staging.rename(final)
    return {"commit": commit, "run": run}


def listing(out, level):
    folder = out / level
    return [(sha256(path), path.stat().st_size, str(path.relative_to(out)))
            for path in sorted(folder.rglob("*")) if path.is_file()]


def read_manifest(path):
    sections = {}
    if not path.is_file():
        return sections
    level = None
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        if line.startswith("[") and line.endswith("]"):
            level = line[1:-1]
            sections[level] = {"files": []}
        elif level is None:
            raise HandoffError(f"{path}: line outside any level: {line}")
        elif line.startswith(("commit ", "run ")):
            key, value = line.split(" ", 1)
            sections[level][key] = value
        else:
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit():
                raise HandoffError(f"{path}: cannot read line: {line}")
            sections[level]["files"].append((fields[0], int(fields[1]), fields[2]))
    return sections


# The other levels keep their entries only while their folders still hold exactly what was listed.
def other_levels(out, level):
    sections = read_manifest(out / "MANIFEST.txt")
    for other in LEVELS:
        if other == level or not (out / other).is_dir():
            continue
        if other not in sections or sections[other]["files"] != listing(out, other):
            raise HandoffError(f"{out / other} does not match MANIFEST.txt; run make handoff-"
                               f"{other.split('_')[1]} again")
    return sections


def write_manifest(out, level, record, sections):
    path = out / "MANIFEST.txt"
    sections[level] = {**record, "files": listing(out, level)}
    lines = ["# Giewont-HLU hand-off views, written by scripts/handoff.py",
             "# sha256, size in bytes and path under build/handoff, by level with its commit and run"]
    for name in LEVELS:
        if name not in sections or not (out / name).is_dir():
            continue
        section = sections[name]
        lines += ["", f"[{name}]", f"commit {section['commit']}", f"run {section['run']}"]
        lines += [f"{digest} {size} {file}" for digest, size, file in section["files"]]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one signed-off level.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--run", default="", help="the sign-off run that the views come from")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--out", default="build/handoff")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    out = root / arguments.out
    try:
        sections = other_levels(out, arguments.level)
        record = build_level(root, out, arguments.level, arguments.run)
        write_manifest(out, arguments.level, record, sections)
    except (HandoffError, OSError) as error:
        print(f"handoff: {arguments.level} FAILED: {error}", file=sys.stderr)
        return 1
    print(f"handoff: {arguments.level} written to {out / arguments.level} (run {record['run']},"
          f" commit {record['commit']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
