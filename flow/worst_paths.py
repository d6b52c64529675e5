#!/usr/bin/env python3
import json
import sys

CHECKS = [("func", "max", "setup, SS"), ("func", "min", "hold, FF"),
          ("shift", "max", "setup, SS"), ("shift", "min", "hold, FF")]


def ps(value):
    return value * 1e12


def latency(points):
    return ps(points[-1]["arrival"]) if points else 0.0


def split(points, launch):
    """Cell and wire delay along a data path from the launching clock pin, and its logic depth."""
    cells = ps(points[0]["arrival"]) - launch if points[0].get("instance") else 0.0
    wires = 0.0
    depth = 1 if cells else 0
    for before, after in zip(points, points[1:]):
        step = ps(after["arrival"] - before["arrival"])
        if before.get("instance") and before.get("instance") == after.get("instance"):
            cells += step
            depth += 1
        else:
            wires += step
    return depth, cells, wires


def main():
    folder = sys.argv[1]
    for mode, check, title in CHECKS:
        try:
            text = open(f"{folder}/{mode}_{check}.json").read()
            paths = json.loads(text[text.index("{"):])["checks"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"worst_paths: {folder}/{mode}_{check}.json unreadable: {error}")
        if not paths:
            sys.exit(f"worst_paths: no path in {mode}_{check}")
        paths.sort(key=lambda path: path["slack"])
        print(f"{mode}, {title}")
        print(f"  {'slack':>6} {'depth':>5} {'cells':>6} {'wires':>6} {'launch':>6} {'capture':>7} {'crpr':>5}  start -> end")
        for path in paths[:5]:
            launch = latency(path.get("source_clock_path", []))
            depth, cells, wires = split(path["source_path"], launch)
            capture = latency(path.get("target_clock_path", []))
            print(f"  {ps(path['slack']):6.1f} {depth:5d} {cells:6.1f} {wires:6.1f} {launch:6.1f} {capture:7.1f} "
                  f"{abs(ps(path.get('crpr', 0.0))):5.1f}  {path['startpoint']} -> {path['endpoint']}")
        print()


if __name__ == "__main__":
    main()
