"""Slice port budgets at each of the eight placements, from flat timing at the slow and fast corners.

usage: python3 scripts/budget_table.py [--jobs 2] [--fresh] [--report build/checks/budgets.rst]
"""
import math
import re
import sys
import tomllib

from flat_timing import (Verdict, heading, modes, number, parser, provenance, read_placements, root, run_sessions,
                         session_inputs, slices_expected, table, usable_sessions)

corner_names = {"slow": "SS", "fast": "FF"}

# In the shift mode the top's own ports are budgeted at 40% of the 10 ns period, which the
# slice's split of the period does not describe, so setup there is judged flat alone.
checks = {"func": [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")],
          "shift": [("input", "hold"), ("output", "hold")]}


# The budgets as the slice was built with them, which must agree with the sign-off configuration.
def read_budgets(sdc_path, config_path):
    text = (root / sdc_path).read_text()
    found = {}
    pattern = r"set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+([0-9.]+)\s+\$slice_(inputs|outputs)"
    for direction, side, value, group in re.findall(pattern, text):
        if group != direction + "s" or (direction, side) in found:
            raise ValueError(f"{sdc_path}: unexpected {direction} delay on ${group}")
        found[(direction, side)] = float(value)
    if len(found) != 4:
        raise ValueError(f"{sdc_path}: {len(found)} of the 4 port delays found")

    ports = tomllib.loads((root / config_path).read_text()).get("timing", {}).get("port", [])
    entries = [entry for entry in ports if entry.get("name") == "*"]
    if len(entries) != 1:
        raise ValueError(f"{config_path}: {len(entries)} port budgets named '*', 1 expected")
    for direction in ("input", "output"):
        low, high = (1000.0 * value for value in entries[0][f"{direction}_ns"])
        if not math.isclose(low, found[(direction, "min")]) or not math.isclose(high, found[(direction, "max")]):
            raise ValueError(f"{direction} budget {low:g} to {high:g} ps in {config_path}, "
                             f"{found[(direction, 'min')]:g} to {found[(direction, 'max')]:g} ps in {sdc_path}")
    return found


def value(text):
    number = float(text)
    return number if math.isfinite(number) and abs(number) < 1e6 else None


# Each slack through a port is split at the edge of its budget. The slice counts its clock
# from its own pin, as its sign-off does, and OpenSTA takes a port delay from the reference's
# late arrival at a launch and its early arrival at a capture, so the edge is the mean delay
# from the slice's pin to its flops on one side plus the pin's arrival on the other. The top's
# share runs from the top's launch to the edge, the slice's from there to its capture, or the
# other way for an output. The slice's share is read without the credit for the clock path
# that both sides share, so the two add up to the flat slack with the credit on the top's side.
def edges(clock, period, budget):
    return {("input", "setup"): clock["tap_early"] + clock["flop_late"] - clock["tap_late"] + budget[("input", "max")],
            ("input", "hold"): clock["tap_late"] + clock["flop_early"] - clock["tap_early"] + budget[("input", "min")],
            ("output", "setup"): period + clock["tap_late"] + clock["flop_early"] - clock["tap_early"]
            - budget[("output", "max")],
            ("output", "hold"): clock["tap_early"] + clock["flop_late"] - clock["tap_late"] - budget[("output", "min")]}


def shares(row, edge):
    direction, arrival_max, slack_max, arrival_min, slack_min, own_max, own_min, _ = row
    found = {}
    if None not in (arrival_max, slack_max, own_max):
        if direction == "input":
            own = own_max - (edge[("input", "setup")] - arrival_max)
        else:
            own = edge[("output", "setup")] - arrival_max
        found["setup"] = (slack_max - own, own)
    if None not in (arrival_min, slack_min, own_min):
        if direction == "input":
            own = own_min - (arrival_min - edge[("input", "hold")])
        else:
            own = arrival_min - edge[("output", "hold")]
        found["hold"] = (slack_min - own, own)
    return found


def read_ports(path, expected, verdict, label):
    rows = {}
    if not path.is_file():
        verdict.fail(f"{label}: no port figures {path}")
        return rows
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if expected is None or len(lines) != expected:
        verdict.fail(f"{label}: {len(lines)} lines in {path}, the session wrote {expected and int(expected)}")
        return rows
    for line in lines:
        fields = line.split()
        if len(fields) != 12 or fields[2] not in ("input", "output") or fields[4] not in ("rise", "fall"):
            verdict.fail(f"{label}: unreadable line in {path}: {line[:120]}")
            return {}
        instance, port, direction, pin, edge = fields[:5]
        try:
            figures = [value(text) for text in fields[5:]]
        except ValueError:
            verdict.fail(f"{label}: unreadable figure in {path}: {line[:120]}")
            return {}
        rows.setdefault(instance, []).append((port, pin, (direction, *figures)))
    return rows


def signed(number):
    return f"{number:+.1f}"


def main():
    arguments = parser("slice port budgets at every placement")
    arguments.add_argument("--top-db", default="build/ddf_top/6_final.odb")
    arguments.add_argument("--slice-sdc", default="constraints/ddf_slice_io.sdc")
    arguments.add_argument("--slice-config", default="signoff/ddf_slice.toml")
    arguments.add_argument("--report", default="build/checks/budgets.rst")
    options = arguments.parse_args()
    verdict = Verdict()

    try:
        budget = read_budgets(options.slice_sdc, options.slice_config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        verdict.fail(f"budgets: {error}")
        budget = None
    try:
        placements = read_placements(options.top_db)
    except (OSError, RuntimeError, ValueError) as error:
        verdict.fail(f"placements: {error}")
        placements = {}

    pairs = [(mode, corner) for mode in modes for corner in options.corners]
    results = run_sessions(options, pairs)
    sections = []
    negative = []
    for (mode, corner), label, figures in usable_sessions(results, verdict, lambda key: f"{key[0]} {key[1]}"):
        if budget is None:
            continue
        period = number(figures, "period_ps(core_clk)", verdict, label)
        expected = number(figures, "port_rows", verdict, label)
        rows = read_ports(root / options.out / f"{mode}_{corner}" / "ports.txt", expected, verdict, label)
        if period is None or not rows:
            continue
        lines = []
        met = 0
        instances = sorted(name[len("slice_cells("):-1] for name in figures if name.startswith("slice_cells("))
        for instance in instances:
            clock = {key: number(figures, f"{name}({instance})", verdict, label)
                     for key, name in (("flop_early", "flop_early_mean_ps"), ("flop_late", "flop_late_mean_ps"),
                                       ("tap_early", "tap_early_ps"), ("tap_late", "tap_late_ps"))}
            place = placements.get(instance)
            if None in clock.values():
                continue
            edge = edges(clock, period, budget)
            if place is None:
                verdict.fail(f"{label}: {instance} has no placement in {options.top_db}")
                place = {"column": "?", "row": "?", "orientation": "?"}

            # worst share of every check, with its port and pin, and the slowest transition into
            # the receiving side
            worst = {}
            ports = {key: set() for key in checks[mode]}
            slews = {"input": 0.0, "output": 0.0}
            for port, pin, row in rows.get(instance, []):
                if row[-1] is not None:
                    slews[row[0]] = max(slews[row[0]], row[-1])
                for check, pair in shares(row, edge).items():
                    key = (row[0], check)
                    if key not in ports:
                        continue
                    ports[key].add(port)
                    for side, slack in zip(("top", "slice"), pair):
                        if (key, side) not in worst or slack < worst[(key, side)][0]:
                            worst[(key, side)] = (slack, port, pin)
            cells = [instance, place["column"], place["row"], place["orientation"],
                     f"{clock['tap_early']:.1f} / {clock['tap_late']:.1f}",
                     f"{clock['flop_early']:.1f} / {clock['flop_late']:.1f}"]
            for key in checks[mode]:
                if (key, "top") not in worst:
                    verdict.fail(f"{label}: {instance} has no constrained {key[0]} port for {key[1]}")
                    cells.append("none")
                    continue
                top, slice_share = worst[(key, "top")], worst[(key, "slice")]
                cells.append(f"{signed(top[0])} / {signed(slice_share[0])}")
                for side, (slack, port, pin) in (("top", top), ("slice", slice_share)):
                    if slack < 0:
                        negative.append((mode, corner, instance, key, side, slack, port, pin))
                if top[0] >= 0 and slice_share[0] >= 0:
                    met += 1
                else:
                    verdict.fail(f"{label} {instance} {key[0]} {key[1]}: top {signed(top[0])} ps at {top[1]}, "
                                 f"slice {signed(slice_share[0])} ps at {slice_share[1]} ({len(ports[key])} ports)")
            cells += [f"{slews['input']:.0f} / {slews['output']:.0f}"]
            lines.append(cells)
        print(f"     {label}: {met} of {len(lines) * len(checks[mode])} budget checks met")
        if len(lines) != slices_expected:
            verdict.fail(f"{label}: {len(lines)} slice instances in the table, {slices_expected} expected")
        header = ["Instance", "Column", "Row", "Orientation", "Clock pin (ps)", "Flops (ps)"]
        header += [f"{direction.capitalize()} {check}" for direction, check in checks[mode]] + ["Slew (ps)"]
        sections.append(heading(f"{mode}, {corner_names[corner]}", "-") + "\n\n" + table(header, lines))

    write_report(options, budget, sections, negative, verdict)
    print(f"slice port budgets: {verdict.failures} failed, table in {options.report}")
    return 1 if verdict.failures else 0


def write_report(options, budget, sections, negative, verdict):
    inputs = [options.top_db, options.slice_sdc, options.slice_config]
    for mode in modes:
        for corner in options.corners:
            inputs += [path for path in session_inputs(options, mode, corner).values() if path not in inputs]
    if budget is None:
        limits = "Budgets: unreadable, "
    else:
        limits = (f"Budgets: inputs {budget[('input', 'max')]:g} ps max and {budget[('input', 'min')]:g} ps min, "
                  f"outputs {budget[('output', 'max')]:g} ps max and {budget[('output', 'min')]:g} ps min, ")
    text = [heading("Slice port budgets", "="), "", limits +
            "counted from the instance's clock pin (early and late arrival under Clock pin) with the mean delay "
            "from there to its flops (mean early and late arrival under Flops). Each cell gives the top's "
            "share and the slice's share of the worst slack through the instance's ports, in ps, as the "
            "Specification derives them under Budgets, Slice port budgets. A negative share misses the "
            "budget. In the shift mode setup is judged flat alone, because the top's ports are budgeted "
            "at 40% of the 10 ns period there. Slew gives the slowest transition at the first receiving "
            "cell of the instance's inputs and of its outputs, which the slice's share of an input and "
            "the top's share of an output take as it is, where the slice's sign-off assumed the port's "
            "driving cell. It is shown, not judged.", ""]
    for section in sections:
        text += [section, ""]
    if negative:
        text += [heading("Shares under the budget", "-"), ""]
        rows = [[f"{mode} {corner_names[corner]}", instance, f"{key[0]} {key[1]}", side, signed(slack), port, pin]
                for mode, corner, instance, key, side, slack, port, pin in negative]
        text += [table(["Session", "Instance", "Check", "Share", "Slack (ps)", "Port", "Pin"], rows), ""]
    text += [verdict.section("budget table"), provenance([path for path in inputs if (root / path).is_file()]), ""]
    report = root / options.report
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
