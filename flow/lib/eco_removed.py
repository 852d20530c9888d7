#!/usr/bin/env python3
"""Print the cells that a functional eco removed, as the frozen check's except list."""
import argparse
import re


def components(path):
    text = open(path).read()
    start = text.index('\nCOMPONENTS')
    section = text[start:text.index('END COMPONENTS', start)]
    return {name: master for name, master in re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='final DEF of the released layout')
    parser.add_argument('--final', required=True, help='final DEF of the eco')
    arguments = parser.parse_args()
    start = components(arguments.start)
    final = components(arguments.final)
    # fill and taps are placed again around every change and are not judged
    removed = sorted(name for name in set(start) - set(final)
                     if not start[name].startswith(('FILLER', 'TAPCELL', 'DECAP')))
    if not removed:
        raise SystemExit('no functional cell was removed')
    print(f'# {len(removed)} cells removed')
    for first in range(0, len(removed), 8):
        print('  ' + ' '.join(f'"{name}",' for name in removed[first:first + 8]))


if __name__ == '__main__':
    main()
