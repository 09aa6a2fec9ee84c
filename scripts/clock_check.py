"""core_clk tap spread, skew and insertion delay of the whole filter read flat, at the slow and fast corners.

usage: python3 scripts/clock_check.py [--jobs 2] [--fresh] [--report build/checks/clock.rst]
"""
import sys

from flat_timing import (Verdict, heading, number, parser, provenance, read_placements, root, run_sessions,
                         session_inputs, slices_expected, table, usable_sessions)

# limits of the specification
tap_spread_max = 15.0
skew_max = 100.0
insertion_max = 600.0

corner_names = {"slow": "SS", "fast": "FF"}


def main():
    arguments = parser("flat clock checks")
    arguments.add_argument("--top-db", default="build/ddf_top/6_final.odb")
    arguments.add_argument("--report", default="build/checks/clock.rst")
    options = arguments.parse_args()
    verdict = Verdict()
    try:
        placements = read_placements(options.top_db)
    except (OSError, RuntimeError, ValueError) as error:
        verdict.fail(f"placements: {error}")
        placements = {}

    # The clock tree is the same in both modes, so the functional sessions serve.
    results = run_sessions(options, [("func", corner) for corner in options.corners])
    sections = []
    for (mode, corner), label, figures in usable_sessions(results, verdict, lambda key: key[1]):
        verdicts = []

        def judge(passed, message):
            verdict.judge(passed, message)
            verdicts.append(f"* {'met' if passed else 'missed'}: {message[len(label) + 1:]}")

        # slice taps
        taps = {name[len("tap_ps("):-1]: value for name, value in figures.items() if name.startswith("tap_ps(")}
        if len(taps) != slices_expected:
            verdict.fail(f"{label}: {len(taps)} tap arrivals read, {slices_expected} expected")
        else:
            times = {name: number(figures, f"tap_ps({name})", verdict, label) for name in taps}
            if None not in times.values():
                for name, time in sorted(times.items()):
                    print(f"     {label} tap {name}: {time:.1f} ps at {figures.get(f'tap_pin({name})', '?')}")
                spread = max(times.values()) - min(times.values())
                judge(spread <= tap_spread_max, f"{label} tap spread: {spread:.1f} ps over "
                      f"{min(times.values()):.1f} to {max(times.values()):.1f} ps (limit {tap_spread_max} ps)")

        # every core_clk flop, the slices' own included
        ranges = {}
        for level in ("top", "slice"):
            count = number(figures, f"clock_pins_{level}", verdict, label)
            if not count:
                if count == 0:
                    verdict.fail(f"{label}: no core_clk flop found in the {level}")
                continue
            low = number(figures, f"insertion_min_{level}_ps", verdict, label)
            high = number(figures, f"insertion_max_{level}_ps", verdict, label)
            if low is not None and high is not None:
                ranges[level] = (low, high)
                print(f"     {label} {level} flops: {int(count)}, insertion {low:.1f} to {high:.1f} ps")
        if "clock_pins_memory" in figures:
            print(f"     {label} memory clock pins: {figures['clock_pins_memory']}, insertion "
                  f"{figures.get('insertion_min_memory_ps', '?')} to {figures.get('insertion_max_memory_ps', '?')} ps, "
                  "not counted in the skew")
        if len(ranges) == 2:
            earliest = min(low for low, _ in ranges.values())
            latest = max(high for _, high in ranges.values())
            judge(latest - earliest <= skew_max, f"{label} core skew: {latest - earliest:.1f} ps "
                  f"(limit {skew_max} ps)")
            judge(latest <= insertion_max, f"{label} insertion delay: {latest:.1f} ps at the latest flop "
                  f"(limit {insertion_max} ps)")
        sections.append(tap_section(figures, placements, corner, verdicts, verdict, label))

    write_report(options, sections, verdict)
    print(f"clock checks: {verdict.failures} failed")
    return 1 if verdict.failures else 0


# per tap: the top's driver, the tap, and the earliest, mean and latest flop below it
def tap_section(figures, placements, corner, verdicts, verdict, label):
    times = []
    pins = []
    for group in sorted(name[len("flops("):-1] for name in figures if name.startswith("flops(")):
        tap = group != "top"
        place = placements.get(group, {})
        values = [number(figures, f"{name}({group})", verdict, label)
                  for name in ("flop_earliest_ps", "flop_mean_ps", "flop_latest_ps")]
        if tap:
            values = [number(figures, f"tap_driver_ps({group})", verdict, label),
                      number(figures, f"tap_ps({group})", verdict, label)] + values
        else:
            values = [None, None] + values
        if tap and not place:
            verdict.fail(f"{label}: {group} has no placement")
        times.append([group, place.get("column", "-"), place.get("row", "-")]
                     + [f"{value:.1f}" if value is not None else "-" for value in values])
        pins.append([group, figures.get(f"tap_driver_pin({group})", "-"), figures.get(f"tap_pin({group})", "-"),
                     figures.get(f"flop_earliest_pin({group})", "-"), figures.get(f"flop_latest_pin({group})", "-")])
    if len(times) != slices_expected + 1:
        verdict.fail(f"{label}: flop arrivals of {len(times)} groups, {slices_expected} slices and the top expected")
    header = ["Group", "Column", "Row", "Driver (ps)", "Tap (ps)", "Earliest flop (ps)", "Mean (ps)",
              "Latest flop (ps)"]
    return "\n\n".join([heading(f"core_clk at {corner_names[corner]}", "-"), table(header, times),
                        "\n".join(verdicts),
                        table(["Group", "Driver", "Tap", "Earliest flop", "Latest flop"], pins)])


def write_report(options, sections, verdict):
    inputs = [options.top_db]
    for corner in options.corners:
        inputs += [path for path in session_inputs(options, "func", corner).values() if path not in inputs]
    text = [heading("Clock taps", "="), "",
            "Arrival of core_clk from the core_clk port, midway between its early and late arrival, in ps. "
            "Driver is the output of the top's cell that drives a slice's clock pin, and Tap the first cell "
            "inside the slice, since the pin itself has no arrival of its own. Flops are the scan flops of "
            "each slice and of the top, without the memories.", ""]
    text += [section + "\n" for section in sections]
    text += [verdict.section("clock check"), provenance([path for path in inputs if (root / path).is_file()]), ""]
    report = root / options.report
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
