#!/usr/bin/env python3
"""Endpoint slacks of two timers side by side, from report_checks -format end files."""
import argparse
import re
import statistics

LINE = re.compile(r'^(\S+)\s.*?\s(-?[\d.]+)\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$')


def read_ends(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            found = LINE.match(line.strip())
            if found:
                name, slack = found.group(1), float(found.group(3))
                slacks[name] = min(slack, slacks.get(name, slack))
            elif line.rstrip().endswith(('(MET)', '(VIOLATED)')):
                raise SystemExit(f'{path}: cannot read {line.strip()}')
    if not slacks:
        raise SystemExit(f'{path}: no endpoint read')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first', help='end report of the first timer (the flow)')
    parser.add_argument('second', help='end report of the second timer (sign-off)')
    parser.add_argument('--within', type=float, default=20.0,
                        help='keep endpoints whose second slack is under this, in ps')
    parser.add_argument('--inputs', help='file of the ends that inputs reach, one a line, counted apart')
    arguments = parser.parse_args()

    first = read_ends(arguments.first)
    second = read_ends(arguments.second)
    common = [name for name in second if name in first]
    missing = len(second) - len(common)
    near = [name for name in common if second[name] < arguments.within]
    print(f'endpoints {len(common)} in both, {missing} only in the second, {len(near)} under {arguments.within} ps')

    groups = {'all near': near}
    if arguments.inputs:
        reached = set(open(arguments.inputs).read().split())
        groups['from inputs'] = [name for name in near if name in reached]
        groups['others'] = [name for name in near if name not in reached]
    for label, names in groups.items():
        if not names:
            print(f'{label}: none')
            continue
        gaps = sorted(first[name] - second[name] for name in names)
        worst = max(names, key=lambda name: first[name] - second[name])
        print(f'{label}: {len(names)} ends, first minus second: min {gaps[0]:+.2f} median '
              f'{statistics.median(gaps):+.2f} max {gaps[-1]:+.2f} ps at {worst} '
              f'({first[worst]:.2f} against {second[worst]:.2f})')


if __name__ == '__main__':
    main()
