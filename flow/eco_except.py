#!/usr/bin/env python3
"""The frozen table's except list for the removed cells of an ECO cone."""
import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cone', help='figures of the cone from flow/eco_cone.py')
    parser.add_argument('--check', help='configuration whose [frozen] except list must name exactly these cells')
    args = parser.parse_args()
    removed = json.load(open(args.cone))['old_cells_removed']

    if args.check:
        listed = tomllib.load(open(args.check, 'rb')).get('frozen', {}).get('except')
        if listed is None:
            sys.exit(f'eco_except: {args.check} has no [frozen] except list')
        missing = sorted(set(removed) - set(listed))
        extra = sorted(set(listed) - set(removed))
        if missing or extra or len(listed) != len(removed):
            sys.exit(f'eco_except: {args.check} lists {len(listed)} cells for {len(removed)} removed; '
                     f'missing {missing[:5]}, not removed {extra[:5]}')
        print(f'eco_except: {args.check} names the {len(removed)} removed cells exactly')
        return

    print('except = [')
    for start in range(0, len(removed), 6):
        print('    ' + ', '.join(f'"{name}"' for name in removed[start:start + 6]) + ',')
    print(']')


if __name__ == '__main__':
    main()
