#!/usr/bin/env python3
"""Runs the flat timing sessions, one sta process per mode and corner, and writes their summary."""

import argparse
import concurrent.futures
import os
import queue
import shutil
import subprocess
import sys
import time
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--sdc", required=True, action="append", metavar="MODE=FILES",
                        help="constraint files of one mode, in reading order")
    parser.add_argument("--liberty", required=True, action="append", metavar="CORNER=FILES",
                        help="Liberty files of one corner")
    parser.add_argument("--slice-view", required=True, action="append", metavar="CORNER=FILE",
                        help="the slice's timing view that the top was built on, of one corner")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpus", nargs="+", required=True, help="one CPU for each parallel session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    return parser.parse_args()


def split_lists(entries):
    lists = {}
    for entry in entries:
        key, _, files = entry.partition("=")
        lists[key] = files.split()
    return lists


def run_session(arguments, mode, corner, sdc, liberty, cpus):
    folder = arguments.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(folder),
        "FLAT_PATH_COUNT": str(arguments.paths),
        "FLAT_SLICE_COUNT": str(arguments.slices),
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef,
        "FLAT_SLICE_NETLIST": arguments.slice_netlist,
        "FLAT_SLICE_SPEF": arguments.slice_spef,
        "FLAT_SDC": " ".join(sdc[mode]),
        "FLAT_LIBERTY": " ".join(liberty[corner]),
    })
    environment.update({
        "FLAT_SLICE_VIEW": " ".join(arguments.slice_views[corner]),
    })
    cpu = cpus.get()
    start = time.monotonic()
    try:
        # the register that the top alone refers its port budgets to, then the flat session
        command = ["taskset", "-c", cpu, "sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   str(arguments.out / "reference.tcl")]
        with open(folder / "reference.log", "w") as log:
            try:
                process = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                         stdin=subprocess.DEVNULL, timeout=arguments.timeout)
                status = f"exit {process.returncode}"
            except subprocess.TimeoutExpired:
                status = f"time-out after {arguments.timeout} s"
        # without it the flat session still runs, so that it reports its own findings too
        reference = read_reference(folder)
        environment["FLAT_REFERENCE"] = reference or ""
        reference_failure = None
        if status != "exit 0" or reference is None:
            reference_failure = f"no port reference from the top alone ({status}, {folder / 'reference.log'})"
        command = ["taskset", "-c", cpu, "sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   str(arguments.out / "timing.tcl")]
        with open(folder / "session.log", "w") as log:
            try:
                process = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                         stdin=subprocess.DEVNULL, timeout=arguments.timeout)
                status = f"exit {process.returncode}"
            except subprocess.TimeoutExpired:
                status = f"time-out after {arguments.timeout} s"
    finally:
        cpus.put(cpu)
    session = read_results(folder, status, time.monotonic() - start)
    if reference_failure:
        session["fail"].insert(0, reference_failure)
    return session


def read_reference(folder):
    """The reference register's name from reference.tcl, or None."""
    found = folder / "reference.txt"
    if not found.exists():
        return None
    for line in found.read_text().splitlines():
        key, *fields = line.split("\t")
        if key == "reference" and fields:
            return fields[0]
    return None


def read_results(folder, status, seconds):
    session = {"folder": folder, "status": status, "seconds": seconds, "fail": [], "values": {}}
    results = folder / "results.txt"
    lines = results.read_text().splitlines() if results.exists() else []
    complete = False
    for line in lines:
        key, *fields = line.split("\t")
        if key == "fail":
            session["fail"].append(fields[0])
        elif key == "complete":
            complete = True
        else:
            session["values"].setdefault(key, []).append(fields)
    if status != "exit 0":
        session["fail"].append(f"sta {status}, see {folder / 'session.log'}")
    if not complete:
        session["fail"].append(f"the session did not finish ({last_error(folder / 'session.log')})")
    return session


def last_error(log):
    if not log.exists():
        return "no log"
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
    return errors[-1] if errors else "no error line in the log"


def figure(session, key, index=0):
    rows = session["values"].get(key)
    if not rows:
        return "-"
    return rows[0][index]


def number(text, digits=1):
    try:
        return f"{float(text):.{digits}f}"
    except ValueError:
        return text


def write_summary(arguments, sessions):
    lines = ["Flat timing of hlu_top with its slices, one sta session per mode and corner (ps)", ""]
    lines.append("inputs:")
    for label, path in (("top netlist", arguments.top_netlist), ("top SPEF", arguments.top_spef),
                        ("slice netlist", arguments.slice_netlist), ("slice SPEF", arguments.slice_spef)):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) if os.path.exists(path) else "missing"
        lines.append(f"  {label:14} {path} ({stamp})")
    lines.append("")
    lines.append("WS worst slack, TNS total negative slack, viol violating endpoints, unconstr unconstrained")
    lines.append("endpoints, unannot unannotated drivers")
    header = ("session", "setup WS", "setup TNS", "viol", "hold WS", "hold TNS", "viol",
              "unconstr", "unannot", "result")
    layout = "{:<12} {:>9} {:>10} {:>6} {:>9} {:>10} {:>6} {:>9} {:>8}  {}"
    lines.append(layout.format(*header))
    for session in sessions:
        lines.append(layout.format(
            session["name"],
            number(figure(session, "setup-worst")), number(figure(session, "setup-total")),
            figure(session, "setup-violations"),
            number(figure(session, "hold-worst")), number(figure(session, "hold-total")),
            figure(session, "hold-violations"),
            figure(session, "unconstrained"), figure(session, "unannotated"),
            "FAIL" if session["fail"] else "pass"))
    lines.append("")
    lines.append("clock insertion delay, late min and max, and skew across the levels (slice flops against top flops)")
    layout = "{:<12} {:>17} {:>17} {:>17} {:>12} {:>20}"
    lines.append(layout.format("session", "top flops", "slice flops", "SRAM clock", "mean skew", "skew range"))
    for session in sessions:
        latency = {row[0]: row for row in session["values"].get("latency", [])}
        skews = {(row[0], row[1]): row for row in session["values"].get("skew", [])}

        def span(key):
            row = latency.get(key)
            return f"{number(row[4])} to {number(row[5])}" if row else "-"

        skew = skews.get(("slice-flops", "top-flops"))
        lines.append(layout.format(
            session["name"], span("top-flops"), span("slice-flops"), span("sram-clock"),
            number(skew[2]) if skew else "-",
            f"{number(skew[3])} to {number(skew[4])}" if skew else "-"))
    lines.append("")
    for session in sessions:
        lines.append(f"== {session['name']}: {session['status']}, {session['seconds']:.0f} s, reports in {session['folder']}")
        for reason in session["fail"]:
            lines.append(f"FAIL: {reason}")
        report = session["folder"] / "session.txt"
        if report.exists():
            lines.extend(line for line in report.read_text().splitlines() if not line.startswith("FAIL: "))
        lines.append("")
    failed = [session["name"] for session in sessions if session["fail"]]
    lines.append(f"FLAT TIMING FAIL: {' '.join(failed)}" if failed else "FLAT TIMING PASS")
    text = "\n".join(lines) + "\n"
    (arguments.out / "summary.txt").write_text(text)
    return text, bool(failed)


def main():
    arguments = parse_arguments()
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").unlink(missing_ok=True)
    sdc = split_lists(arguments.sdc)
    liberty = split_lists(arguments.liberty)
    arguments.slice_views = split_lists(arguments.slice_view)
    for mode in arguments.modes:
        if mode not in sdc:
            sys.exit(f"no constraints given for mode {mode}")
    for corner in arguments.corners:
        if corner not in liberty:
            sys.exit(f"no Liberty given for corner {corner}")
        if corner not in arguments.slice_views:
            sys.exit(f"no slice view given for corner {corner}")
    if len(arguments.cpus) < arguments.jobs:
        sys.exit(f"{arguments.jobs} sessions at once need as many CPUs, got {' '.join(arguments.cpus)}")
    # sta reads its script as it goes, so the sessions run a copy that later edits can't reach
    for script in ("reference.tcl", "timing.tcl"):
        shutil.copyfile(Path(__file__).with_name(script), arguments.out / script)
    cpus = queue.Queue()
    for cpu in arguments.cpus[:arguments.jobs]:
        cpus.put(cpu)
    names = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, mode, corner, sdc, liberty, cpus) for mode, corner in names]
        sessions = []
        for (mode, corner), future in zip(names, futures):
            session = future.result()
            session["name"] = f"{mode} {corner}"
            sessions.append(session)
    text, failed = write_summary(arguments, sessions)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
