"""core_clk tap spread, skew and insertion delay of the whole filter read flat, at the slow and fast corners.

usage: python3 scripts/clock_check.py [--jobs 2] [--fresh]
"""
import sys

from flat_timing import Verdict, arguments, number, run_sessions, slices_expected, usable_sessions

# limits of the specification
tap_spread_max = 15.0
skew_max = 100.0
insertion_max = 600.0


def main():
    options = arguments("flat clock checks")
    # The clock tree is the same in both modes, so the functional sessions serve.
    results = run_sessions(options, [("func", corner) for corner in options.corners])
    verdict = Verdict()
    for (mode, corner), label, figures in usable_sessions(results, verdict, lambda key: key[1]):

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
                verdict.judge(spread <= tap_spread_max, f"{label} tap spread: {spread:.1f} ps over "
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
        if len(ranges) != 2:
            continue
        earliest = min(low for low, _ in ranges.values())
        latest = max(high for _, high in ranges.values())
        verdict.judge(latest - earliest <= skew_max, f"{label} core skew: {latest - earliest:.1f} ps "
                      f"(limit {skew_max} ps)")
        verdict.judge(latest <= insertion_max, f"{label} insertion delay: {latest:.1f} ps at the latest flop "
                      f"(limit {insertion_max} ps)")
    print(f"clock checks: {verdict.failures} failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
