#!/usr/bin/env python3
"""Compares two GDS files mask by mask: the merged shapes of every layer, flattened."""
import argparse
import re
import sys

import klayout.db as db


def layer_names(tech):
    with open(tech) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f'{tech} has no layer map')
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--tech', required=True, help='the kit\'s KLayout technology, for layer names')
    parser.add_argument('--hold', nargs='+', required=True, help='masks that must not change')
    parser.add_argument('--may-change', nargs='*', default=[], help='masks that may change')
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.tech)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = []
    rows = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        name = names.get(key, '')
        changed = not difference.is_empty()
        area = difference.area() * layouts[0].dbu ** 2 if changed else 0.0
        rows.append((f'{key[0]}/{key[1]}', name or '-', 'changed' if changed else 'same', f'{area:.4f}'))
        if changed and name in args.hold:
            failures.append(f'held mask {name} ({key[0]}/{key[1]}) changed over {area:.4f} um2')
        elif changed and name not in args.may_change:
            failures.append(f'layer {name or "unnamed"} ({key[0]}/{key[1]}) changed, and is neither held nor free')
    for name in args.hold + args.may_change:
        if name not in names.values():
            failures.append(f'mask {name} is not in the layer map of {args.tech}')

    print(f'masks of {args.after} against {args.before}, merged and flattened')
    print()
    widths = [max(len(row[column]) for row in rows + [('layer', 'mask', 'result', 'xor um2')]) for column in range(4)]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(('layer', 'mask', 'result', 'xor um2'), widths)))
    print(rule)
    for row in rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()
    changed = [row[1] for row in rows if row[2] == 'changed']
    print(f'changed masks: {" ".join(changed) if changed else "none"}')
    print(f'held masks: {" ".join(args.hold)}')
    for failure in failures:
        print('FAIL ' + failure)
    print('mask compare: ' + ('FAIL' if failures else 'pass'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
