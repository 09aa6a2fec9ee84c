#!/usr/bin/env python3

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEPTHS = (16, 40)
LIMIT = 1000
THREADS = 3
PERIOD_NS = 0.909

KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = ("models/fakeram_256x64.sv", "models/fakeram7_64x256.sv")


# the bench may not override a parameter, so each depth builds a copy of the
# slice with another default
def slice_copy(source, depth, folder):
    text = source.read_text()
    text, count = re.subn(r"(parameter\s+int\s+TRACKER_DEPTH\s*=\s*)\d+", rf"\g<1>{depth}", text)
    if count != 1:
        raise RuntimeError(f"{source.name}: found {count} defaults of TRACKER_DEPTH, expected 1")
    copy = folder / "rtl" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


def build(design, depth):
    folder = ROOT / "build" / "tb" / f"depth_{depth}"
    bench = design["bench"]
    sources = []
    for name in design["files"]:
        path = ROOT / name
        sources.append(slice_copy(path, depth, folder) if path.name == "ddf_slice.sv" else path)
    if not any(path.name == "ddf_slice.sv" for path in sources):
        raise RuntimeError("rtl/ddf_slice.sv is not in the design's file list")
    for name in MACRO_MODELS:
        if ROOT / name not in sources:
            sources.append(ROOT / name)
    sources.append(Path(os.environ["FLOW_HOME"]) / KIT_CELLS)
    sources += [ROOT / name for name in bench["files"]]

    include = [*(bench.get("inc") or []), *(design.get("inc") or [])]
    include += sorted({str(path.parent) for path in sources})
    verilate = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
                "--output-groups", str(THREADS), "--output-split-cfuncs", "1000",
                *(f"-I{path}" for path in include), *(str(path) for path in sources)]
    compile_ = ["make", "-s", "-C", str(folder / "obj"), "-f", f"V{bench['top']}.mk", "-j", str(THREADS),
                "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    log = folder / "build.log"
    with open(log, "w") as output:
        for command in (verilate, compile_):
            if subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode:
                raise RuntimeError(f"build failed, see {log}")
    return folder / "obj" / "bench"


def workload(program, depth):
    log = program.parent.parent / "workload.log"
    arguments = [str(program), "+test=workload", "+verilator+seed+1", f"+period_ns={PERIOD_NS}"]
    done = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log.write_text(done.stdout + done.stderr)
    figure = re.search(r"^FIGURE writes_per_kcycle (\d+)", done.stdout, re.M)
    verdict = [line for line in done.stdout.splitlines() if line.startswith("BENCH ")]
    passed = done.returncode == 0 and verdict[-1:] == ["BENCH PASS"]
    return (int(figure[1]) if figure else None), passed, log


def main():
    design_file = ROOT / "design.json"
    if len(sys.argv) > 1:
        design_file = Path(sys.argv[1]).resolve()
    design = json.loads(design_file.read_text())
    failed = False
    for depth in DEPTHS:
        try:
            figure, passed, log = workload(build(design, depth), depth)
        except (RuntimeError, subprocess.TimeoutExpired) as problem:
            print(f"TRACKER_DEPTH {depth}: FAIL, {problem}")
            failed = True
            continue
        good = passed and figure is not None and figure >= LIMIT
        failed |= not good
        shown = "no figure" if figure is None else f"{figure} writes per 1000 cycles"
        run = "run passed" if passed else f"run failed, see {log.relative_to(ROOT)}"
        print(f"TRACKER_DEPTH {depth}: {shown}, {run}, {'PASS' if good else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
