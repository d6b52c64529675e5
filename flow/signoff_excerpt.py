#!/usr/bin/env python3
"""Excerpt of a sign-off run for the run records: every check in the order of its time, with its notes,
and the items of the goals, frozen, drc and ir checks.

usage: signoff_excerpt.py REPORT.json "HEADER LINE" [...]
"""
import json
import sys

LISTED = ("goals", "frozen", "drc", "ir")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    try:
        report = json.load(open(sys.argv[1]))
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_excerpt: {sys.argv[1]} unreadable: {error}")
    if not checks:
        sys.exit(f"signoff_excerpt: no check in {sys.argv[1]}")
    for line in sys.argv[2:]:
        print(line)
    print()
    for name, check in sorted(checks.items(), key=lambda item: item[1].get("seconds", 0.0)):
        status = check["status"]
        items = check.get("items", [])
        if status == "n/a":
            print(f"N/A   {name:<12} {'; '.join(check.get('notes', []))}")
            continue
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed, {check.get('seconds', 0.0):.0f} s")
        for note in check.get("notes", []):
            print(f"        note: {note}")
        if name in LISTED or status != "pass":
            for item in items:
                print(f"        {item['name']}: {item['text']}")
    print()
    print(f"SIGNOFF {verdict} {report.get('name', '')}")


if __name__ == "__main__":
    main()
