#!/usr/bin/env python3
"""Check a written SDC: it stands alone and times as the project's constraints do."""

import argparse
import re
import sys


def slacks(path):
    found = {}
    with open(path) as text:
        for line in text:
            name, value = line.split()
            found[name] = float(value)
    return found


def standalone_faults(path):
    faults = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            code = line.split('#', 1)[0]
            if re.match(r'\s*source\b', code):
                faults.append(f'line {number} sources a file')
            elif re.search(r'/opt/|\$::env|\$env\(|\[expr\b|\bat_mean_arrival\b|\bmean_clock_arrival\b', code):
                faults.append(f'line {number} leaves a value to the machine: {code.strip()[:80]}')
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--reference', required=True, help='worst slacks with the project constraints')
    parser.add_argument('--read-back', required=True, help='worst slacks with the written file')
    parser.add_argument('--tolerance', type=float, default=1.0, help='ps')
    arguments = parser.parse_args()

    failures = []
    faults = standalone_faults(arguments.sdc)
    if faults:
        failures.append(f'{len(faults)} line{"s" if len(faults) > 1 else ""} not standing alone, first {faults[0]}')

    try:
        reference = slacks(arguments.reference)
        read_back = slacks(arguments.read_back)
    except (OSError, ValueError) as error:
        failures.append(f'no slacks to compare ({error})')
        reference = read_back = {}

    figures = []
    for check in ('setup', 'hold'):
        if check not in reference or check not in read_back:
            if reference or read_back:
                failures.append(f'no {check} slack in both runs')
            continue
        difference = read_back[check] - reference[check]
        figures.append(f'{check} {reference[check]:.2f} ps, read back {read_back[check]:.2f} ps')
        if abs(difference) > arguments.tolerance:
            failures.append(f'{check} differs by {difference:+.2f} ps')

    if 'mean_arrival' in reference:
        figures.append(f'mean clock arrival at the registers {reference["mean_arrival"]:.2f} ps')
    summary = '; '.join(figures) or 'no figures'
    if failures:
        print(f'FAIL {arguments.name}: {", ".join(failures)} ({summary})')
        return 1
    print(f'ok   {arguments.name}: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
