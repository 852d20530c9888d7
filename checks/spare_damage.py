#!/usr/bin/env python3
import argparse
import os
import sys

from spare_cells import (BUFFERS, SEQUENTIAL, TIES, Check, Design, Grid, Library, centre, family, kit_of, pins_depth,
                         read_used, unit_of)

KIT = (
    ('tie', 'TIELOx1_ASAP7_75t_L'),
    ('inv', 'INVx2_ASAP7_75t_L'),
    ('buf', 'BUFx2_ASAP7_75t_L'),
    ('nand2', 'NAND2x1_ASAP7_75t_L'),
    ('nor2', 'NOR2x1_ASAP7_75t_L'),
    ('aoi21', 'AOI21x1_ASAP7_75t_L'),
    ('oai21', 'OAI21x1_ASAP7_75t_L'),
    ('flop', 'SDFHx1_ASAP7_75t_L'),
)


def rewrite(source, target, drop_components=(), nets=None, drop_nets=(), new_components=(), new_nets=()):
    nets = nets or {}
    section = None
    statement = []
    mode = 'copy'
    header = []
    depth = 0
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            if section is None:
                words = line.split()
                if words[:1] == ['COMPONENTS']:
                    section = 'COMPONENTS'
                    line = f'COMPONENTS {int(words[1]) - len(drop_components) + len(new_components)} ;\n'
                elif words[:1] == ['NETS']:
                    section = 'NETS'
                    line = f'NETS {int(words[1]) - len(drop_nets) + len(new_nets)} ;\n'
                writer.write(line)
                continue

            text = line.lstrip()
            if text.startswith('END ' + section):
                writer.writelines((new_components if section == 'COMPONENTS' else new_nets))
                writer.write(line)
                section = None
                continue

            if section == 'COMPONENTS':
                statement.append(line)
                if line.rstrip().endswith(';'):
                    name = statement[0].split()[1]
                    if name not in drop_components:
                        writer.writelines(statement)
                    statement = []
                continue

            if text.startswith('- '):
                name = text.split()[1]
                mode = 'drop' if name in drop_nets else 'edit' if name in nets else 'copy'
                header = []
                depth = 0
            ends = line.rstrip().endswith(';')
            if mode == 'copy':
                writer.write(line)
            elif mode == 'edit':
                header.append(text)
                depth = pins_depth(text, depth)
                if depth is None:
                    writer.write(net_header(' '.join(header), nets[name]))
                    mode = 'copy'
            if ends:
                mode = 'copy'


def net_header(text, pins):
    words = text.split()
    depth = 0
    tail = len(words)
    for index, word in enumerate(words[2:], 2):
        if word == '(':
            depth += 1
        elif word == ')':
            depth -= 1
        elif depth == 0 and (word == '+' or word.endswith(';')):
            tail = index
            break
    connected = ' '.join(f'( {name} {pin} )' for name, pin in pins)
    return f'    - {words[1]} {connected} {" ".join(words[tail:])}\n'


def net_line(name, pins):
    connected = ' '.join(f'( {component} {pin} )' for component, pin in pins)
    return f'    - {name} {connected} + USE SIGNAL ;\n'


def removal(design, names):
    edited, dropped = {}, set()
    for net, pins in design.nets.items():
        if any(name in names for name, _ in pins):
            kept = [pin for pin in pins if pin[0] not in names]
            if kept:
                edited[net] = kept
            else:
                dropped.add(net)
    return edited, dropped


def with_idle_ties(design, names):
    ties = {name for name, component in design.components.items()
            if name.startswith('spare_') and family(component.master).startswith(TIES)}

    def loaded(removed):
        found = set()
        for pins in design.nets.values():
            members = {name for name, _ in pins}
            held = members & ties
            if held and any(name not in ties and name not in removed for name in members):
                found |= held
        return found

    return set(names) | (loaded(set()) - loaded(names))


def free_spot(rows, blocked, grid_x, grid_y, width, row_height, pitch):
    # a grid point under a macro or its halo moves to the nearest free site within half a pitch
    candidates = []
    for row_y, row_x, sites, site, orientation in rows:
        if abs(row_y - grid_y) > pitch // 2:
            continue
        for offset in range(-pitch // 2, pitch // 2 + 1, 10 * site):
            x = row_x + (grid_x + offset - row_x) // site * site
            if row_x <= x and x + width <= row_x + sites * site:
                candidates.append((abs(x - grid_x) + abs(row_y - grid_y), x, row_y, orientation))
    for _, x, row_y, orientation in sorted(candidates):
        if not any(x < right and x + width > left and row_y < top and row_y + row_height > bottom
                   for left, bottom, right, top in blocked):
            return x, row_y, orientation
    return None


def plant(args):
    library = Library(args.lef)
    design = Design(args.def_path)
    dbu = design.dbu
    missing = [master for _, master in KIT if master not in library.sizes]
    if missing:
        print(f'plant: no LEF size for {", ".join(missing)}')
        return 1

    blocked = []
    for component in design.components.values():
        if library.kind(component.master) != 'macro' or component.master not in library.sizes:
            continue
        width, height = (value * dbu for value in library.sizes[component.master])
        if component.orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        left, bottom, right, top = component.halo or (0, 0, 0, 0)
        blocked.append((component.x - left, component.y - bottom,
                        component.x + width + right, component.y + height + top))

    rows = sorted(design.rows)
    row_height = round(library.sizes[KIT[1][1]][1] * dbu)
    pitch = round(args.pitch * dbu)
    low_x, low_y, high_x, high_y = design.die
    components, nets = [], []
    kit = 0
    for row_index, grid_y in enumerate(range(low_y + pitch // 2, high_y, pitch)):
        for column_index, grid_x in enumerate(range(low_x + pitch // 2, high_x, pitch)):
            members = KIT if (row_index + column_index) % 2 == 0 else KIT[:-1]
            width = sum(round(library.sizes[master][0] * dbu) for _, master in members)
            spot = free_spot(rows, blocked, grid_x, grid_y, width, row_height, pitch)
            if spot is None:
                continue
            x, row_y, orientation = spot
            pins = [(f'spare_{kit}_tie', 'L')]
            for short, master in members:
                name = f'spare_{kit}_{short}'
                components.append(f'    - {name} {master} + PLACED ( {x} {row_y} ) {orientation} ;\n')
                x += round(library.sizes[master][0] * dbu)
                if short != 'tie':
                    pins += [(name, pin) for pin in library.inputs(master)]
            nets.append(net_line(f'spare_{kit}_low', pins))
            kit += 1

    clash = [line.split()[1] for line in components if line.split()[1] in design.components]
    if clash:
        print(f'plant: {clash[0]} is already in {args.def_path}')
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    rewrite(args.def_path, args.out, new_components=components, new_nets=nets)
    print(f'plant: {kit} kits, {len(components) - kit} spare cells and {kit} ties at a pitch of {args.pitch:g} um '
          f'into {args.out}')
    return 0


def damage(args):
    library = Library(args.lef)
    design = Design(args.def_path)
    dbu = design.dbu
    used = read_used(args.used) if args.used else None
    check = Check(design, library, args, used)
    check.classify()
    if not check.spares:
        print(f'damage: {args.def_path} has no {"free " if used is not None else ""}spare cells')
        return 1
    missing = sorted(set(used or ()) - {component.name for component in check.used_cells})
    if missing:
        print(f'damage: {", ".join(missing)} of {args.used} not among the spare cells of {args.def_path}')
        return 1
    os.makedirs(args.out, exist_ok=True)
    spares = sorted(check.spares, key=lambda component: component.name)
    registers = [component for component in check.functional if family(component.master).startswith(SEQUENTIAL)]
    written = []

    # all spares in one PE's region, with the ties that then hold nothing
    unit = f'PE {args.pe}'
    register_grid = Grid([centre(library, component, dbu) + (unit_of(component.name),) for component in registers],
                         5 * dbu)
    cleared = {component.name for component in spares
               if register_grid.nearest(*centre(library, component, dbu))[1][2] == unit}
    if not cleared:
        print(f'damage: {unit} has no spare cells to remove')
        return 1
    names = with_idle_ties(design, cleared)
    edited, dropped = removal(design, names)
    rewrite(args.def_path, os.path.join(args.out, 'pe_cleared.def'), names, edited, dropped)
    idle = len(names) - len(cleared)
    written.append(f'pe_cleared: {len(cleared)} spare cells of {unit} removed, and {idle} tie{"s" if idle != 1 else ""} '
                   f'with them')

    # one spare output onto the output net of the nearest functional logic gate
    gate = next(component for component in spares if not family(component.master).startswith(SEQUENTIAL))
    output = next(pin for pin in ('Y', 'QN', 'Q') if library.direction(gate.master, pin) == 'OUTPUT')
    driven = {}
    for net, pins in design.nets.items():
        for name, pin in pins:
            if name in design.components and not name.startswith('spare_') and \
                    library.direction(design.components[name].master, pin) == 'OUTPUT' and len(pins) > 1:
                driven[name] = net
    candidates = [centre(library, design.components[name], dbu) + (name,) for name in driven
                  if not family(design.components[name].master).startswith(SEQUENTIAL + BUFFERS + TIES + ('ICG',))]
    _, victim = Grid(candidates, 5 * dbu).nearest(*centre(library, gate, dbu))
    net = driven[victim[2]]
    edited, dropped = moved(design, gate.name, output, net)
    rewrite(args.def_path, os.path.join(args.out, 'output_shorted.def'), (), edited, dropped)
    written.append(f'output_shorted: {gate.name} {output} joined to {net}, the output of {victim[2]}')

    # a spare flop's QN onto the scan input net of the nearest functional scan flop, or a gate's output
    # where the kits carry no flop
    flop = next((component for component in spares if family(component.master).startswith('SDF')), None)
    flop_output = 'QN'
    if flop is None:
        flop, flop_output = gate, output
    chained = {}
    for net, pins in design.nets.items():
        for name, pin in pins:
            if pin == 'SI' and name in design.components and not name.startswith('spare_'):
                chained[name] = net
    candidates = [centre(library, design.components[name], dbu) + (name,) for name in chained]
    _, victim = Grid(candidates, 5 * dbu).nearest(*centre(library, flop, dbu))
    net = chained[victim[2]]
    edited, dropped = moved(design, flop.name, flop_output, net)
    rewrite(args.def_path, os.path.join(args.out, 'flop_in_chain.def'), (), edited, dropped)
    written.append(f'flop_in_chain: {flop.name} {flop_output} joined to {net}, the SI of {victim[2]}')

    # spares thinned evenly to a small share
    keep = max(1, round(args.thin_share / 100 * len(check.functional)))
    ordered = sorted(spares, key=lambda component: (component.y, component.x))
    kept = {ordered[index * len(ordered) // keep].name for index in range(keep)}
    names = with_idle_ties(design, {component.name for component in spares} - kept)
    edited, dropped = removal(design, names)
    rewrite(args.def_path, os.path.join(args.out, 'thinned.def'), names, edited, dropped)
    written.append(f'thinned: {len(kept)} of {len(spares)} spare cells kept')

    # one used spare with its inputs back on its kit's tie net, its output left as the ECO wired it
    if check.used_cells:
        victim = min(check.used_cells, key=lambda component: component.name)
        kit, _ = kit_of(victim.name)
        tie = design.components.get(f'spare_{kit}_tie')
        tie_net = None
        if tie is not None:
            tie_net = next((net for net, pins in design.nets.items() for name, pin in pins
                            if name == tie.name and library.direction(tie.master, pin) == 'OUTPUT'), None)
        if tie_net is None:
            print(f'damage: kit {kit} of {victim.name} has no tie net')
            return 1
        inputs = library.inputs(victim.master)
        edited, dropped = retied(design, victim.name, inputs, tie_net)
        rewrite(args.def_path, os.path.join(args.out, 'used_untied.def'), (), edited, dropped)
        written.append(f'used_untied: {victim.name} {" ".join(inputs)} back on {tie_net}')

    for line in written:
        print('damage: ' + line)
    return 0


def retied(design, name, inputs, tie_net):
    edited, dropped = {}, set()
    for net, pins in design.nets.items():
        kept = [item for item in pins if item[0] != name or item[1] not in inputs]
        if net == tie_net or len(kept) == len(pins):
            continue
        if kept:
            edited[net] = kept
        else:
            dropped.add(net)
    edited[tie_net] = [item for item in design.nets[tie_net] if item[0] != name] + [(name, pin) for pin in inputs]
    return edited, dropped


def moved(design, name, pin, net):
    edited, dropped = {}, set()
    for other, pins in design.nets.items():
        if (name, pin) in pins and other != net:
            kept = [item for item in pins if item != (name, pin)]
            if kept:
                edited[other] = kept
            else:
                dropped.add(other)
    edited[net] = design.nets[net] + [(name, pin)]
    return edited, dropped


def main():
    parser = argparse.ArgumentParser(description='Plants spare cells into a DEF, or writes damaged copies of one.')
    commands = parser.add_subparsers(dest='command', required=True)
    planting = commands.add_parser('plant')
    planting.add_argument('--def', dest='def_path', required=True)
    planting.add_argument('--lef', nargs='+', required=True)
    planting.add_argument('--out', required=True)
    planting.add_argument('--pitch', type=float, default=16.0, help='um between kits')
    damaging = commands.add_parser('damage')
    damaging.add_argument('--def', dest='def_path', required=True)
    damaging.add_argument('--lef', nargs='*', default=[])
    damaging.add_argument('--out', required=True, help='folder for the damaged copies')
    damaging.add_argument('--pe', type=int, default=7)
    damaging.add_argument('--thin-share', type=float, default=0.2, help='percent of the functional cells kept')
    damaging.add_argument('--used', help='spare cells an ECO used, left out of the other damage and untied for one more')
    args = parser.parse_args()
    return plant(args) if args.command == 'plant' else damage(args)


if __name__ == '__main__':
    sys.exit(main())
