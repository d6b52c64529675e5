#!/usr/bin/env python3
import json
import sys

# pins of the compare points that the checker's diagnosis names
POINT_PINS = {'data': 'D'}


def main():
    report = json.load(open(sys.argv[1]))
    diagnosis = report.get('diagnosis') or {}
    failing = diagnosis.get('failing') or []
    # a change that only a long run from reset can show (one that needs a measured grid, say) leaves the
    # search without a trace; its diagnosis still names the points whose next state differs, and is taken
    # where asked, with no point left undecided
    unreached = '--unreached' in sys.argv[2:] and report.get('verdict') == 'INCONCLUSIVE' \
        and diagnosis.get('undecided') == 0
    if report.get('verdict') != 'NOT-EQUIVALENT' and not unreached:
        sys.exit(f"eqcheck_changed: verdict {report.get('verdict')}, not NOT-EQUIVALENT")
    if not failing or diagnosis.get('failing_found') != len(failing):
        sys.exit(f"eqcheck_changed: {diagnosis.get('failing_found')} failing points found, {len(failing)} listed")
    print('# registers and pins whose next state differs, from the diagnosis of the equivalence checker')
    if unreached:
        print(f"# verdict {report.get('verdict')}: no run from reset to the difference was found in the budget")
    for point in failing:
        name, kind = point['candidate'].rsplit(':', 1)
        if kind not in POINT_PINS:
            sys.exit(f"eqcheck_changed: compare point {point['candidate']} is of a kind that the ECO does not handle")
        print(name, POINT_PINS[kind])


if __name__ == '__main__':
    main()
