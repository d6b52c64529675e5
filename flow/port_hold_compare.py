#!/usr/bin/env python3
"""Hold slack at FF of every data port against an earlier release's, from two flow/port_hold.tcl files."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: expected 'port slack_ps', got '{text}'")
            if words[0] in slacks:
                raise ValueError(f"{path}:{number}: port {words[0]} appears twice")
            slacks[words[0]] = float(words[1])
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("layout")
    args = parser.parse_args()
    try:
        reference = read_slacks(args.reference)
        layout = read_slacks(args.layout)
    except (OSError, ValueError) as error:
        print(f"port_hold_compare: {error}", file=sys.stderr)
        sys.exit(2)

    missing = sorted(set(reference) ^ set(layout))
    for port in missing:
        print(f"port_hold_compare: port {port} is in only one of the two files")
    short = [(layout[port] - reference[port], port) for port in reference if port in layout and layout[port] < reference[port]]
    for margin, port in sorted(short):
        print(f"port_hold_compare: {port} {layout[port]:.2f} ps, {-margin:.2f} ps under {reference[port]:.2f} ps")
    common = [port for port in reference if port in layout]
    if common:
        margin, port = min((layout[port] - reference[port], port) for port in common)
        print(f"port_hold_compare: {len(common)} ports, {len(short)} under the reference; "
              f"least margin {margin:+.2f} ps at {port} ({layout[port]:.2f} against {reference[port]:.2f} ps)")
    if missing or short:
        sys.exit(1)


if __name__ == "__main__":
    main()
