#!/usr/bin/env python3
"""Summarize an abstract LEF: its outline and where each group of pins stands."""

import argparse
import re
import sys


def read_macro(path):
    size = None
    pins = {}
    pin = None
    use = direction = layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == 'SIZE' and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin, use, direction, layer = words[1], 'SIGNAL', None, None
                pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            elif pin and words[0] == 'DIRECTION':
                pins[pin]['direction'] = words[1]
            elif pin and words[0] == 'USE':
                pins[pin]['use'] = words[1]
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[pin]['shapes'].append((layer, x0, y0, x1, y1))
            elif pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return size, pins


def edge_of(size, x, y):
    width, height = size
    gaps = {'west': x, 'east': width - x, 'south': y, 'north': height - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    arguments = parser.parse_args()
    size, pins = read_macro(arguments.lef)
    if size is None or not pins:
        print(f'FAIL: {arguments.lef} has no macro with pins')
        return 1

    print(f'outline {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins')
    groups = {}
    for name, pin in pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            layers = sorted({shape[0] for shape in pin['shapes']})
            print(f'supply {name}: {len(pin["shapes"])} shapes on {" ".join(layers)}')
            continue
        if not pin['shapes']:
            print(f'FAIL: pin {name} has no shape')
            return 1
        layer, x0, y0, x1, y1 = pin['shapes'][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        group = re.sub(r'\[\d+\]$', '', name)
        entry = groups.setdefault(group, {'direction': pin['direction'], 'count': 0, 'layers': set(),
                                          'edges': set(), 'x': [], 'y': []})
        entry['count'] += 1
        entry['layers'].add(layer)
        entry['edges'].add(edge_of(size, x, y))
        entry['x'].append(x)
        entry['y'].append(y)

    print(f'{"group":24} {"dir":6} {"bits":>4}  {"edge":11} {"layer":6} {"x (um)":>17} {"y (um)":>15}')
    for group in sorted(groups, key=lambda name: (min(groups[name]['x']), name)):
        entry = groups[group]
        print(f'{group:24} {entry["direction"].lower():6} {entry["count"]:4}  {"/".join(sorted(entry["edges"])):11} '
              f'{"/".join(sorted(entry["layers"])):6} {min(entry["x"]):8.3f}-{max(entry["x"]):8.3f} '
              f'{min(entry["y"]):7.3f}-{max(entry["y"]):7.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
