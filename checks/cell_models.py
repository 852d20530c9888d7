#!/usr/bin/env python3
import argparse
import sys

from liberty import read_cells
from netlist import Netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro', nargs='*', default=[], help='masters modelled elsewhere')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    masters = netlist.masters() - set(args.macro)
    cells = read_cells(args.liberty, masters)

    # cells with no pins in the netlist, such as taps and fill, become empty modules
    connected = {master for master, pins in netlist.instances.values() if pins}
    missing = sorted(master for master in masters - set(cells) if master in connected)
    if missing:
        print(f'no liberty view of {", ".join(missing)}')
        return 1

    with open(args.output, 'w') as handle:
        for master in sorted(masters):
            if master in cells:
                handle.write(cells[master].verilog())
            else:
                handle.write(f'module {master} ();\nendmodule\n')
    print(f'{len(masters)} cell models in {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
