"""Setup and hold of the whole filter read flat, at both modes and the slow and fast corners.

usage: python3 scripts/flat_timing.py [--jobs 2] [--fresh]
"""
import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from datetime import datetime, timezone
from pathlib import Path

root = Path(__file__).resolve().parent.parent
session_script = "scripts/flat_timing.tcl"
session_helpers = ["scripts/timing_paths.tcl", "/opt/signoff/sdc.tcl"]
modes = ("func", "shift")
corners = ("slow", "fast")
slices_expected = 8

# limits of the specification
setup_slack_min = 0.0
hold_slack_min = 0.0


def parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top-netlist", default="build/ddf_top/6_final.v")
    parser.add_argument("--slice-netlist", default="build/ddf_slice/6_final.v")
    parser.add_argument("--top-spef", default="build/ddf_top/6_final_{corner}.spef",
                        help="{corner} stands for slow or fast")
    parser.add_argument("--slice-spef", default="build/ddf_slice/6_final.spef",
                        help="{corner} stands for slow or fast; the kit has one set of RC rules")
    parser.add_argument("--corners", nargs="+", choices=corners, default=list(corners))
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--fresh", action="store_true", help="run every session again even if its inputs are unchanged")
    return parser


def arguments(description):
    return parser(description).parse_args()


def session_inputs(options, mode, corner):
    return {
        "FLAT_TOP_NETLIST": options.top_netlist,
        "FLAT_SLICE_NETLIST": options.slice_netlist,
        "FLAT_TOP_SPEF": options.top_spef.format(corner=corner),
        "FLAT_SLICE_SPEF": options.slice_spef.format(corner=corner),
        "FLAT_SDC": f"constraints/ddf_top_{mode}.sdc",
    }


# size and time of every file a session reads, so that a later check can tell whether
# the session's figures still describe the files on disk
def stamp(paths):
    stamps = {}
    for path in paths:
        info = (root / path).stat()
        stamps[path] = [info.st_size, info.st_mtime_ns]
    return stamps


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        if name in figures:
            figures[name] = figures[name] if isinstance(figures[name], list) else [figures[name]]
            figures[name].append(value)
        else:
            figures[name] = value
    return figures


def complete(figures):
    return figures.get("session") == "complete"


# Returns the session's figures, or a string that says why there are none.
def run_session(options, mode, corner):
    inputs = session_inputs(options, mode, corner)
    folder = root / options.out / f"{mode}_{corner}"
    environment = dict(FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder), **inputs)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", session_script]
    return run_cached(options, folder, command, environment, list(inputs.values()), [session_script] + session_helpers)


# A session whose inputs and scripts are unchanged since it last completed is not run again.
def run_cached(options, folder, command, environment, inputs, scripts):
    missing = [path for path in inputs if not (root / path).is_file()]
    if missing:
        return f"missing {', '.join(missing)}"
    read = inputs + scripts
    stamps = stamp(read)
    figures_file = folder / "figures.txt"
    stamp_file = folder / "inputs.json"
    if not options.fresh and figures_file.is_file() and stamp_file.is_file():
        figures = read_figures(figures_file)
        if complete(figures) and json.loads(stamp_file.read_text()) == stamps:
            figures["reused"] = "yes"
            return figures

    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=root, env=dict(os.environ, **environment), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {options.timeout} s (log {folder / 'session.log'})"
    if not figures_file.is_file():
        return f"{command[0]} exited {result.returncode} and wrote no figures (log {folder / 'session.log'})"
    figures = read_figures(figures_file)
    if result.returncode != 0 or not complete(figures):
        errors = [line for line in (folder / "session.log").read_text().splitlines()
                  if line.startswith(("Error", "[ERROR"))]
        return f"{command[0]} exited {result.returncode} before the end: {errors[-1] if errors else 'no error line'}"
    if stamp(read) != stamps:
        return "an input changed while the session ran"
    stamp_file.write_text(json.dumps(stamps, indent=1))
    return figures


def run_sessions(options, pairs):
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {pair: pool.submit(run_session, options, *pair) for pair in pairs}
    return {pair: future.result() for pair, future in futures.items()}


# the slice instances' places in the top database, read by OpenROAD
def read_placements(database):
    if not (root / database).is_file():
        raise FileNotFoundError(f"no database {database}")
    command = ["openroad", "-no_init", "-threads", "1", "-python", "-exit", "scripts/slice_placements.py", database]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("{")]
    if result.returncode != 0 or len(lines) != 1:
        raise RuntimeError(f"slice_placements.py exited {result.returncode} on {database}: {result.stderr[-500:]}")
    placements = json.loads(lines[0])["slices"]
    if len(placements) != slices_expected or not all(place["placed"] for place in placements.values()):
        raise RuntimeError(f"{database} holds {len(placements)} placed slice instances, {slices_expected} expected")
    return placements


# what a report was made from: the commit and every file read, with its size and time
def provenance(paths):
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=root, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    lines = [f"Made at commit ``{commit}`` from these files:", ""]
    for path in paths:
        info = (root / path).stat()
        modified = datetime.fromtimestamp(info.st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        lines.append(f"* ``{path}``, {info.st_size:,} bytes, {modified}")
    return "\n".join(lines)


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def heading(text, underline):
    return f"{text}\n{underline * len(text)}"


class Verdict:
    def __init__(self):
        self.failures = 0
        self.messages = []

    def fail(self, message):
        self.failures += 1
        self.messages.append(message)
        print(f"FAIL {message}")

    # the failures as a report section
    def section(self, name):
        lines = [heading("Verdict", "-"), ""]
        if not self.messages:
            return "\n".join(lines + [f"The {name} met every check.", ""])
        lines += [f"The {name} failed {self.failures} checks:", ""]
        return "\n".join(lines + [f"* {message}" for message in self.messages] + [""])

    def ok(self, message):
        print(f"ok   {message}")

    def judge(self, passed, message):
        if passed:
            self.ok(message)
        else:
            self.fail(message)


# A figure that is missing or unreadable fails the item that needs it.
def number(figures, name, verdict, label):
    try:
        value = float(figures[name])
    except (KeyError, TypeError, ValueError):
        verdict.fail(f"{label}: no readable {name} in the session's figures")
        return None
    return value


# the design as linked: eight slices, each with the same cells
def check_link(figures, verdict, label):
    count = number(figures, "slice_instances", verdict, label)
    if count is None:
        return False
    cells = {name: value for name, value in figures.items() if name.startswith("slice_cells(")}
    sizes = {int(value) for value in cells.values()}
    if count != slices_expected or len(cells) != slices_expected or len(sizes) != 1 or 0 in sizes:
        verdict.fail(f"{label}: {int(count)} slice instances linked with {sorted(sizes)} cells each, "
                     f"{slices_expected} identical ones expected")
        return False
    return True


def check_annotation(figures, verdict, label):
    count = number(figures, "unannotated_drivers", verdict, label)
    if count is None:
        return
    examples = figures.get("unannotated_example", [])
    examples = examples if isinstance(examples, list) else [examples]
    verdict.judge(count == 0, f"{label}: {int(count)} loaded drivers without parasitics"
                  + (f", e.g. {examples[:5]}" if count else ""))


# sessions that ran and read every netlist and parasitics file; the others fail the verdict
def usable_sessions(results, verdict, label_of):
    for key, figures in results.items():
        label = label_of(key)
        if isinstance(figures, str):
            verdict.fail(f"{label}: {figures}")
            continue
        if not check_link(figures, verdict, label):
            continue
        check_annotation(figures, verdict, label)
        yield key, label, figures


def main():
    options = arguments("flat setup and hold")
    pairs = [(mode, corner) for mode in modes for corner in options.corners]
    results = run_sessions(options, pairs)
    verdict = Verdict()
    for (mode, corner), label, figures in usable_sessions(results, verdict, lambda key: f"{key[0]} {key[1]}"):
        for check, limit in (("setup", setup_slack_min), ("hold", hold_slack_min)):
            worst = number(figures, f"{check}_wns_ps", verdict, label)
            total = number(figures, f"{check}_tns_ps", verdict, label)
            if worst is None or total is None:
                continue
            # OpenSTA reports a huge slack when no path is constrained
            if abs(worst) > 1e6:
                verdict.fail(f"{label} {check}: no constrained path")
                continue
            verdict.judge(worst >= limit, f"{label} {check}: worst {worst:+.1f} ps, total {total:.1f} ps "
                          f"(limit {limit:+.1f} ps)")
        for name, value in figures.items():
            if name.startswith("reference_pin("):
                print(f"     {label}: {name[len('reference_pin('):-1]} port budgets count from {value}")
        seconds = figures.get("session_seconds", "?")
        print(f"     {label}: {seconds} s" + (", unchanged inputs, figures reused" if "reused" in figures else "")
              + f", paths in {options.out}/{mode}_{corner}")
    print(f"flat timing: {verdict.failures} failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
