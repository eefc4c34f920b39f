#!/usr/bin/env python3
"""Check a block's timing views corner against corner.

Each view must be written with its own corner alone loaded: with several
corners in one session, the fast view can carry the slow corner's delays,
which hides hold misses at the level above. For every clock-to-output arc
(timing_type rising_edge or falling_edge) and every setup and hold
constraint arc, the views must hold the same arcs. For each
clock-to-output arc, the fast view's largest table value must lie below the
typical view's, and the typical view's below the slow view's, each by a
given share (setup and hold tables are only counted: their sign follows the
clock's latency, so their order between corners says nothing). A view that
cannot be read, holds no clock-to-output arc, or lacks an arc that another
view has fails.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def parse(text):
    """Parse Liberty into nested groups; raise ValueError on a malformed file."""
    items = tokens(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(items) or items[position] != token:
            found = items[position] if position < len(items) else 'end of file'
            raise ValueError(f'expected {token!r}, found {found!r} at token {position}')
        position += 1

    def arguments():
        nonlocal position
        expect('(')
        values = []
        while position < len(items) and items[position] != ')':
            if items[position] != ',':
                values.append(items[position].strip('"'))
            position += 1
        expect(')')
        return values

    def body(group):
        nonlocal position
        expect('{')
        while position < len(items) and items[position] != '}':
            name = items[position]
            position += 1
            if position >= len(items):
                raise ValueError('file ends inside a group')
            if items[position] == ':':
                position += 1
                value = []
                while position < len(items) and items[position] not in (';', '}'):
                    value.append(items[position].strip('"'))
                    position += 1
                if position < len(items) and items[position] == ';':
                    position += 1
                group.attrs[name] = ' '.join(value)
            elif items[position] == '(':
                values = arguments()
                if position < len(items) and items[position] == '{':
                    child = Group(name, values)
                    body(child)
                    group.children.append(child)
                else:
                    if position < len(items) and items[position] == ';':
                        position += 1
                    group.attrs.setdefault(name, values)
            else:
                raise ValueError(f'unexpected {items[position]!r} after {name!r}')
        expect('}')

    if not items:
        raise ValueError('empty file')
    name = items[position]
    position += 1
    root = Group(name, arguments())
    body(root)
    return root


def table_max(group):
    values = group.attrs.get('values')
    if not isinstance(values, list) or not values:
        raise ValueError(f'{group.kind} without values')
    numbers = []
    for row in values:
        for field in row.split(','):
            field = field.strip()
            if field:
                numbers.append(float(field))
    if not numbers:
        raise ValueError(f'{group.kind} with empty values')
    return max(numbers)


TABLES = {
    'clock_to_output': ('cell_rise', 'cell_fall'),
    'setup': ('rise_constraint', 'fall_constraint'),
    'hold': ('rise_constraint', 'fall_constraint'),
}


def arcs(path, cell_name):
    """Largest value of every clock-to-output, setup and hold table, by arc."""
    with open(path) as text:
        root = parse(text.read())
    cells = [group for group in root.children if group.kind == 'cell']
    if cell_name:
        cells = [group for group in cells if group.args and group.args[0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells named {cell_name or "(any)"}')
    found = {}

    def walk(group, pin):
        for child in group.children:
            if child.kind in ('pin', 'bus', 'bundle'):
                walk(child, child.args[0] if child.args else '?')
            elif child.kind == 'timing':
                timing_type = child.attrs.get('timing_type', 'combinational')
                related = child.attrs.get('related_pin', '?')
                if timing_type in ('rising_edge', 'falling_edge'):
                    kind = 'clock_to_output'
                elif timing_type.startswith('setup_'):
                    kind = 'setup'
                elif timing_type.startswith('hold_'):
                    kind = 'hold'
                else:
                    continue
                for table in child.children:
                    if table.kind in TABLES[kind]:
                        key = (kind, pin, related, timing_type, table.kind)
                        value = table_max(table)
                        found[key] = max(found.get(key, value), value)

    walk(cells[0], None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--slow', required=True)
    parser.add_argument('--typical', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--cell', default=None)
    parser.add_argument('--share', type=float, default=0.05,
                        help='least share by which each clock-to-output arc of a faster view lies below the slower one')
    arguments = parser.parse_args()

    views = {}
    failures = []
    for corner in ('slow', 'typical', 'fast'):
        path = getattr(arguments, corner)
        try:
            views[corner] = arcs(path, arguments.cell)
        except (OSError, ValueError) as error:
            failures.append(f'{corner} view unreadable: {error}')
    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        print('views: FAIL')
        return 1

    keys = set(views['slow']) | set(views['typical']) | set(views['fast'])
    for corner, found in views.items():
        missing = sorted(keys - set(found))
        if missing:
            failures.append(f'{corner} view lacks {len(missing)} arcs, first {missing[0]}')
        if not any(key[0] == 'clock_to_output' for key in found):
            failures.append(f'{corner} view holds no clock-to-output arc')

    counts = {kind: 0 for kind in TABLES}
    ratios = []
    for key in sorted(keys):
        if not all(key in found for found in views.values()):
            continue
        kind = key[0]
        counts[kind] += 1
        slow, typical, fast = (views[corner][key] for corner in ('slow', 'typical', 'fast'))
        if kind == 'clock_to_output':
            if slow <= 0:
                failures.append(f'{key}: slow clock-to-output {slow} is not positive')
                continue
            ratios.append(fast / slow)
            limit = 1.0 - arguments.share
            if not (fast < limit * typical and typical < limit * slow):
                failures.append(f'{key[1]} from {key[2]} ({key[4]}): fast {fast:.4g}, typical {typical:.4g}, '
                                f'slow {slow:.4g} are not each {arguments.share:.0%} below the slower view')

    print(f"arcs compared: {counts['clock_to_output']} clock-to-output, {counts['setup']} setup, {counts['hold']} hold")
    if ratios:
        print(f'clock-to-output, fast over slow: {min(ratios):.3f} to {max(ratios):.3f}')
    for failure in failures[:20]:
        print(f'FAIL {failure}')
    if len(failures) > 20:
        print(f'FAIL and {len(failures) - 20} more')
    print('views: FAIL' if failures else 'views: PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
