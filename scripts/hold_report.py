"""Hold-buffer area and the worst hold paths of each level and of the whole filter read flat.

usage: python3 scripts/hold_report.py [--jobs 2] [--fresh] [--report build/checks/hold.rst]
"""
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import (Verdict, heading, modes, number, parser, provenance, root, run_cached, run_sessions,
                         session_inputs, table, usable_sessions)

# limits of the specification
hold_share_max = 10.0
hold_slack_min = 0.0

corner_names = {"slow": "SS", "fast": "FF"}
level_script = "scripts/level_timing.tcl"
level_helpers = ["scripts/timing_paths.tcl", "/opt/signoff/sdc.tcl"]
levels = ("slice", "top", "flat")
path_fields = ["rank", "slack", "start", "end", "clock", "launch_pin", "capture_pin", "common", "launch_at", "capture_at"]


def level_inputs(options, level, mode, corner):
    if level == "slice":
        return {"LEVEL_DB": options.slice_db, "LEVEL_SPEF": options.slice_spef.format(corner=corner),
                "LEVEL_SDC": f"constraints/ddf_slice_{mode}.sdc"}
    return {"LEVEL_DB": options.top_db, "LEVEL_SPEF": options.top_spef.format(corner=corner),
            "LEVEL_SDC": f"constraints/ddf_top_{mode}.sdc",
            "LEVEL_LIBS": options.slice_lib.format(corner=corner)}


# each level alone, as its own flow times it: the slice with its memories, the top with the
# slice's timing view
def run_level(options, level, mode, corner):
    inputs = level_inputs(options, level, mode, corner)
    folder = root / options.level_out / f"{level}_{mode}_{corner}"
    environment = dict(inputs, LEVEL_MODE=mode, LEVEL_CORNER=corner, LEVEL_OUT=str(folder))
    if level == "slice":
        kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
        environment["LEVEL_VTS"] = "L R SL"
        environment["LEVEL_LIBS"] = " ".join(str(kit / f"{memory}.lib") for memory in ("fakeram_256x64", "fakeram7_64x256"))
    else:
        environment["LEVEL_VTS"] = "L R"
    command = ["openroad", "-no_init", "-threads", "1", "-exit", level_script]
    return run_cached(options, folder, command, environment, list(inputs.values()), [level_script] + level_helpers)


def read_paths(path, expected, verdict, label, count):
    if not path.is_file():
        verdict.fail(f"{label}: no hold paths {path}")
        return []
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if expected is None or len(lines) != expected:
        verdict.fail(f"{label}: {len(lines)} paths in {path}, the session wrote {expected and int(expected)}")
        return []
    paths = []
    for line in lines:
        fields = line.split("\t")
        if len(fields) != len(path_fields):
            verdict.fail(f"{label}: unreadable line in {path}: {line[:120]}")
            return []
        paths.append(dict(zip(path_fields, fields)))
    if not paths:
        verdict.fail(f"{label}: {path} lists no hold path")
    return paths[:count]


# the hold-buffer lines of the project's layout check, taken as it prints them
def hold_buffers(options, verdict):
    command = ["openroad", "-no_init", "-threads", "1", "-python", "-exit", "scripts/layout_check.py", "hold",
               "--slice-db", options.slice_db, "--top-db", options.top_db]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        verdict.fail("layout_check.py hold timed out")
        return []
    pattern = (r"(ok|FAIL) +hold buffers, (.+?): (\d+) cells, ([0-9.]+) of ([0-9.]+) um2, ([0-9.]+)% "
               r"\(limit under ([0-9.]+)%\)")
    rows = []
    for line in result.stdout.splitlines():
        match = re.match(pattern, line)
        if match:
            state, level, count, area, total, share, limit = match.groups()
            rows.append([level, count, area, total, share])
            verdict.judge(state == "ok" and float(share) < hold_share_max,
                          f"hold buffers, {level}: {share}% of cell area (limit under {hold_share_max}%)")
            if float(limit) != hold_share_max:
                verdict.fail(f"layout_check.py judges hold buffers against {limit}%, {hold_share_max}% expected")
    if len(rows) != 3:
        verdict.fail(f"layout_check.py hold printed {len(rows)} hold-buffer lines, 3 expected (exit {result.returncode})")
        print(result.stdout[-2000:] + result.stderr[-2000:])
    return rows


def main():
    arguments = parser("hold buffers and the worst hold paths")
    arguments.add_argument("--slice-db", default="build/ddf_slice/6_final.odb")
    arguments.add_argument("--top-db", default="build/ddf_top/6_final.odb")
    arguments.add_argument("--slice-lib", default="build/ddf_slice/views/ddf_slice_{corner}.lib",
                           help="{corner} stands for slow or fast")
    arguments.add_argument("--level-out", default="build/checks/levels")
    arguments.add_argument("--paths", type=int, default=5, help="paths listed for each session")
    arguments.add_argument("--report", default="build/checks/hold.rst")
    options = arguments.parse_args()
    verdict = Verdict()

    pairs = [(mode, corner) for mode in modes for corner in options.corners]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {(level, mode, corner): pool.submit(run_level, options, level, mode, corner)
                   for level in levels[:2] for mode, corner in pairs}
    results = {key: future.result() for key, future in futures.items()}
    for (mode, corner), _, figures in usable_sessions(run_sessions(options, pairs), verdict,
                                                      lambda key: f"flat {key[0]} {key[1]}"):
        results[("flat", mode, corner)] = figures
    buffers = hold_buffers(options, verdict)

    sections = []
    for level in levels:
        for mode, corner in pairs:
            label = f"{level} {mode} {corner}"
            figures = results.get((level, mode, corner))
            if figures is None:
                continue
            if isinstance(figures, str):
                verdict.fail(f"{label}: {figures}")
                continue
            worst = number(figures, "hold_wns_ps", verdict, label)
            if worst is None:
                continue
            if abs(worst) > 1e6:
                verdict.fail(f"{label}: no constrained hold path")
                continue
            verdict.judge(worst >= hold_slack_min, f"{label} hold: worst {worst:+.1f} ps (limit {hold_slack_min:+.1f} ps)")
            if level == "flat":
                folder = root / options.out / f"{mode}_{corner}"
            else:
                folder = root / options.level_out / f"{level}_{mode}_{corner}"
            expected = number(figures, "hold_paths", verdict, label)
            paths = read_paths(folder / "hold_paths.txt", expected, verdict, label, options.paths)
            if paths and abs(float(paths[0]["slack"]) - worst) > 0.05:
                verdict.fail(f"{label}: the first listed path has {paths[0]['slack']} ps, the worst hold slack is {worst} ps")
            rows = [[path["rank"], path["slack"], path["start"], path["end"], path["common"], path["launch_at"],
                     path["capture_at"]] for path in paths]
            sections.append((level, mode, corner, worst, rows))

    write_report(options, buffers, sections, verdict)
    print(f"hold report: {verdict.failures} failed, report in {options.report}")
    return 1 if verdict.failures else 0


def write_report(options, buffers, sections, verdict):
    inputs = [options.slice_db, options.top_db]
    for mode in modes:
        for corner in options.corners:
            for level in ("slice", "top"):
                inputs += [path for path in level_inputs(options, level, mode, corner).values() if path not in inputs]
            inputs += [path for path in session_inputs(options, mode, corner).values() if path not in inputs]
    text = [heading("Hold", "="), "", heading("Hold buffers", "-"), "",
            f"Cells that hold repair inserted, against {hold_share_max:g}% of the standard-cell area.", "",
            table(["Level", "Cells", "Area (um2)", "Cell area (um2)", "Share (%)"], buffers), ""]
    names = {"slice": "Slice", "top": "Top, slices as timing views", "flat": "Flat"}
    text += [heading("Worst hold paths", "-"), "",
             "One path for each endpoint, in ps. Common is the last pin that the launch and capture clock "
             "paths share, with the launch clock's early arrival and the capture clock's late arrival there. "
             "An input port launches from the reference pin of its port budget.", ""]
    for level, mode, corner, worst, rows in sections:
        text += [heading(f"{names[level]}, {mode}, {corner_names[corner]}: worst {worst:+.1f} ps", "~"), ""]
        text += [table(["#", "Slack", "Startpoint", "Endpoint", "Common", "Launch", "Capture"], rows), ""]
    text += [verdict.section("hold report"), provenance([path for path in inputs if (root / path).is_file()]), ""]
    report = root / options.report
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
