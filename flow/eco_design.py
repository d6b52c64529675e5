#!/usr/bin/env python3
"""Design description of the patched copy, with its sources named from the project's root."""
import json
import sys


def main():
    source, prefix, target = sys.argv[1:4]
    design = json.load(open(source))

    def moved(paths):
        return [f'{prefix}/{path}' for path in paths]

    design['files'] = moved(design['files'])
    design['inc'] = moved(design['inc'])
    design['model'] = f"{prefix}/{design['model']}"
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = moved(bench.get(key, []))
    with open(target, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()
