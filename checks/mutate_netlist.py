#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\S+) (\\?\S+)\s+\((.*?)\);\n', re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description='Copy a netlist with pins of chosen instances tied off.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--tie', nargs=3, action='append', required=True,
                        metavar=('INSTANCE_REGEX', 'PIN', 'VALUE'),
                        help="the first instance whose name matches gets PIN tied to VALUE (1'b0 or 1'b1)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for pattern, pin, value in args.tie:
        for match in INSTANCE.finditer(text):
            name = match.group(2).lstrip('\\')
            connection = re.search(rf'\.{pin}\(([^()]*)\)', match.group(3))
            if re.search(pattern, name) and connection:
                start = match.start(3) + connection.start(1)
                end = match.start(3) + connection.end(1)
                print(f'{name}: {pin} from {connection.group(1).strip()} to {value}')
                text = text[:start] + value + text[end:]
                break
        else:
            print(f'no instance matches {pattern} with a pin {pin}')
            return 1
    with open(args.output, 'w') as handle:
        handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
