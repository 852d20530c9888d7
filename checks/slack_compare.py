#!/usr/bin/env python3
"""Endpoint slack of a layout before and after an ECO, by mode and corner."""
import argparse
import fnmatch
import os
import sys

VIEWS = [('func', 'SS'), ('func', 'FF'), ('shift', 'SS'), ('shift', 'FF')]


def read_slacks(path):
    if not os.path.exists(path):
        raise ValueError(f'{path} not found')
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].endswith('written'):
        raise ValueError(f'{path} is incomplete')
    for number, line in enumerate(lines, 1):
        if line.startswith('#') or line.endswith('written'):
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in ('max', 'min'):
            raise ValueError(f'{path}:{number}: unread line: {line[:80]}')
        slacks[(words[0], words[2])] = (float(words[1]), words[3])
    if not any(kind == 'max' for kind, _ in slacks) or not any(kind == 'min' for kind, _ in slacks):
        raise ValueError(f'{path} lacks setup or hold endpoints')
    return slacks


def worst(slacks, kind):
    return min((slack, end, start) for (delay, end), (slack, start) in slacks.items() if delay == kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='folder of the start layout\'s endpoint slack')
    parser.add_argument('--after', required=True, help='folder of the changed layout\'s endpoint slack')
    parser.add_argument('--ends', nargs='+', default=[], help='endpoints to list, glob patterns')
    parser.add_argument('--min-hold', type=float, default=5.0, help='least hold slack at FF, ps')
    parser.add_argument('--moved', type=float, default=1.0, help='list endpoints whose slack moved more, ps')
    args = parser.parse_args()

    failures = []
    lines = []
    worst_rows = []
    end_rows = []
    moved_rows = []
    for mode, corner in VIEWS:
        name = f'{mode}_{corner}.rpt'
        try:
            before = read_slacks(os.path.join(args.before, name))
            after = read_slacks(os.path.join(args.after, name))
        except ValueError as error:
            failures.append(str(error))
            continue
        for kind in ('max', 'min'):
            if corner == 'FF' and kind == 'max':
                continue
            old, new = worst(before, kind), worst(after, kind)
            label = 'setup' if kind == 'max' else 'hold'
            worst_rows.append((f'{label} {mode} {corner}', f'{old[0]:.1f}', f'{new[0]:.1f}', new[1]))
            if kind == 'max' and new[0] < 0:
                failures.append(f'setup misses in {mode} at {corner}: {new[0]:.1f} ps at {new[1]}')
            if kind == 'min' and corner == 'FF' and new[0] < args.min_hold:
                failures.append(f'hold in {mode} at FF is {new[0]:.1f} ps at {new[1]}, below {args.min_hold} ps')
        for (kind, end), (slack, start) in sorted(after.items()):
            label = 'setup' if kind == 'max' else 'hold'
            old = before.get((kind, end))
            if any(fnmatch.fnmatchcase(end, pattern) for pattern in args.ends):
                end_rows.append((end, f'{label} {mode} {corner}', f'{old[0]:.1f}' if old else 'new', f'{slack:.1f}', start))
            elif old is None or abs(slack - old[0]) > args.moved:
                moved_rows.append((end, f'{label} {mode} {corner}', f'{old[0]:.1f}' if old else 'new', f'{slack:.1f}',
                                   start))
        for (kind, end) in before:
            if (kind, end) not in after:
                failures.append(f'{end} lost its {"setup" if kind == "max" else "hold"} path in {mode} at {corner}')

    def table(headers, rows):
        widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
        rule = '  '.join('=' * width for width in widths)
        out = [rule, '  '.join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
        out += ['  '.join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
        return out + [rule, '']

    lines.append(f'endpoint slack in ps, before {args.before}, after {args.after}')
    lines.append('')
    lines.append('Worst endpoints')
    lines.append('')
    lines += table(('check', 'before', 'after', 'endpoint after'), worst_rows)
    lines.append('Listed endpoints')
    lines.append('')
    lines += table(('endpoint', 'check', 'before', 'after', 'startpoint after'), end_rows) if end_rows else ['none', '']
    lines.append(f'Other endpoints whose slack moved more than {args.moved} ps')
    lines.append('')
    lines += table(('endpoint', 'check', 'before', 'after', 'startpoint after'), moved_rows) if moved_rows else ['none', '']
    if args.ends and not end_rows:
        failures.append('no listed endpoint was found')
    lines += ['FAIL ' + failure for failure in failures]
    lines.append('slack compare: ' + ('FAIL' if failures else 'pass'))
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
