#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files, with their length by layer.

    rerouted.py BASE.def EDITED.def

Each net's routing statements are compared as text. Lengths are taken from
the path points of the edited DEF (vias and patches count as zero).
"""

import re
import sys


def nets(path):
    found = {}
    inside = False
    name = None
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(';'):
                found[name] = lines
                name = None
    return found


def routing(lines):
    text = ' '.join(lines)
    index = text.find('+ ROUTED')
    return text[index:] if index >= 0 else ''


def layer_lengths(text, units):
    lengths = {}
    for segment in re.split(r'\b(?:ROUTED|NEW)\s+', text)[1:]:
        words = segment.split()
        layer = words[0]
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment.split('RECT')[0])
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == '*' else float(x)
                y = previous[1] if y == '*' else float(y)
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
            else:
                x, y = float(x), float(y)
            previous = (x, y)
    return lengths


def main():
    base_path, edited_path = sys.argv[1:3]
    units = 1000.0
    with open(edited_path) as source:
        for line in source:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = float(match.group(1))
                break
    base = nets(base_path)
    edited = nets(edited_path)
    changed = sorted(name for name in edited if routing(edited[name]) != routing(base.get(name, [])))
    removed = sorted(name for name in base if name not in edited)
    totals = {}
    for name in changed:
        lengths = layer_lengths(routing(edited[name]), units)
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length
        print(f'net {name} ' + ' '.join(f'{layer} {length:.1f}' for layer, length in sorted(lengths.items())))
    for name in removed:
        print(f'net {name} removed')
    print(f'rerouted: {len(changed)} nets, {len(removed)} removed, ' +
          ', '.join(f'{layer} {length:.1f} um' for layer, length in sorted(totals.items())))


if __name__ == '__main__':
    main()
