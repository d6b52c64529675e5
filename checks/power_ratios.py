#!/usr/bin/env python3
import json
import os
import sys

RUNS = [("workload", None), ("half_load", 60.0), ("idle", 15.0)]
WINDOW_TOLERANCE_NS = 1.0
USAGE = "usage: power_ratios.py RESULTS_DIR NETLIST PARASITICS OUTPUT"


def cell_power(path):
    """Standard-cell power in mW from a power report, macros and pads left out."""
    groups = json.load(open(path))
    total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return 1000.0 * total, 1000.0 * groups["Macro"]["total"]


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    results, netlist, parasitics, output = sys.argv[1:]

    figures = {}
    for run, _ in RUNS:
        report = os.path.join(results, run + ".json")
        window = os.path.join(results, run + ".window")
        if not os.path.exists(report) or not os.path.exists(window):
            sys.exit(f"power ratios: no result of run {run} in {results}")
        start, end = (float(value) for value in open(window).read().split())
        figures[run] = cell_power(report) + (end - start, start, end)

    windows = [figure[2] for figure in figures.values()]
    if max(windows) - min(windows) > WINDOW_TOLERANCE_NS:
        sys.exit("power ratios: the runs have windows of " + ", ".join(f"{window:.1f}" for window in windows) + " ns")

    full = figures["workload"][0]
    if full <= 0.0:
        sys.exit("power ratios: the workload run has no standard-cell power")

    lines = [
        "Shale-BLC standard-cell power ratios",
        "",
        f"netlist      {netlist}",
        f"parasitics   {parasitics}",
        "corner       typical (TT), macros excluded",
        "",
        f"{'run':<12}{'from ns':>11}{'to ns':>11}{'window ns':>11}{'cells mW':>11}{'macros mW':>11}{'of full':>10}{'limit':>8}",
    ]
    failures = []
    for run, limit in RUNS:
        power, macros, window, start, end = figures[run]
        ratio = 100.0 * power / full
        lines.append(f"{run:<12}{start:>11.1f}{end:>11.1f}{window:>11.1f}{power:>11.3f}{macros:>11.3f}{ratio:>9.1f}%"
                     + (f"{limit:>7.0f}%" if limit is not None else ""))
        if limit is not None and ratio > limit:
            failures.append(f"{run} at {ratio:.1f}% of full load exceeds {limit:.0f}%")
    lines.append("")
    lines.extend(failures)
    lines.append("power ratios: " + ("FAIL" if failures else "PASS"))

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
