#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty views of one block, such as the top's views of two modes at one corner.

Each arc is keyed by its pin, related pin, timing type and sense, and condition; its tables are compared by their
index values and numbers, not by template names, which the view writer numbers as it goes. Prints how many arcs the
two views share, how many differ and how many stand in one view only, with examples; a report, not a check. It exits
with 1 only when a view can't be read or holds no arc.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;])?|([A-Za-z_][\w.]*)\s*:\s*([^;]*);|(\}))',
                   re.S)


def parse(path):
    """The view as nested groups: (kind, args, attributes, children)."""
    with open(path) as handle:
        text = handle.read()
    root = ('root', '', {}, [])
    stack = [root]
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            if text[at:].strip() == '':
                break
            raise ValueError(f"{path}: can't parse at character {at}: {text[at:at + 60]!r}")
        at = match.end()
        comment, name, args, end, key, value, close = match.groups()
        if comment:
            continue
        if close:
            stack.pop()
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
        elif name and end == '{':
            group = (name, args.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif name:
            stack[-1][2].setdefault(name, []).append(args.strip())
        elif key:
            stack[-1][2][key] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f'{path}: {len(stack) - 1} groups left open')
    return root


def numbers(text):
    return tuple(float(value) for value in re.findall(r'[-+0-9.eE]+', text.replace('\\', ' ')))


def arcs(path):
    root = parse(path)
    libraries = [group for group in root[3] if group[0] == 'library']
    if len(libraries) != 1:
        raise ValueError(f'{path}: {len(libraries)} libraries')
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == 'lu_table_template':
            templates[group[1]] = tuple(numbers(' '.join(group[2].get(index, [''])[0] for index in ('index_1', 'index_2'))))
    found = {}

    def walk(group, pin):
        kind, args, attributes, children = group
        if kind in ('pin', 'bus'):
            pin = args
        if kind == 'timing':
            key = (pin, attributes.get('related_pin', ''), attributes.get('timing_type', ''),
                   attributes.get('timing_sense', ''), attributes.get('sdf_cond', ''), attributes.get('when', ''))
            tables = []
            for table in children:
                indexes = numbers(' '.join(' '.join(table[2].get(index, [])) for index in ('index_1', 'index_2')))
                tables.append((table[0], indexes or templates.get(table[1], ()), numbers(' '.join(table[2].get('values', [])))))
            found.setdefault(key, []).append(tuple(sorted(tables)))
            return
        for child in children:
            walk(child, pin)

    for cell in library[3]:
        if cell[0] == 'cell':
            walk(cell, '')
    if not found:
        raise ValueError(f'{path}: no timing arcs')
    return found


def same(first, second, tolerance):
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        for table, table_other in zip(one, other):
            if table[0] != table_other[0] or len(table[1]) != len(table_other[1]) or len(table[2]) != len(table_other[2]):
                return False
            pairs = list(zip(table[1], table_other[1])) + list(zip(table[2], table_other[2]))
            if any(abs(a - b) > tolerance for a, b in pairs):
                return False
        if len(one) != len(other):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view')
    parser.add_argument('against')
    parser.add_argument('--tolerance', type=float, default=0.01, help='ps or fF by which two table entries may differ')
    options = parser.parse_args()
    try:
        mine = arcs(options.view)
        theirs = arcs(options.against)
    except (OSError, ValueError) as error:
        print(f'compare views: FAIL, {error}')
        return 1
    shared = sorted(set(mine) & set(theirs))
    differ = [key for key in shared if not same(mine[key], theirs[key], options.tolerance)]
    only_mine = sorted(set(mine) - set(theirs))
    only_theirs = sorted(set(theirs) - set(mine))
    label = f'compare views: {options.view} against {options.against}'

    def show(keys):
        return '; '.join(f'{key[0]} from {key[1] or "-"} ({key[2] or key[3]})' for key in keys[:3])

    if not differ and not only_mine and not only_theirs:
        print(f'{label}: all {len(shared)} arcs equal within {options.tolerance}')
        return 0
    print(f'{label}: {len(shared)} arcs in both, {len(differ)} of them differ, {len(only_mine)} in the first only, '
          f'{len(only_theirs)} in the second only')
    if differ:
        print(f'compare views: differing, such as {show(differ)}')
    if only_mine:
        print(f'compare views: in the first only, such as {show(only_mine)}')
    if only_theirs:
        print(f'compare views: in the second only, such as {show(only_theirs)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
