"""Stream a routed DEF to GDS with KLayout, with the kit's cell layouts merged in."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

DRAWN = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may stay without a layout")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")

    # the cells from LEF hold pins and outlines only, so each is replaced whole
    # by its layout from the kit
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    masters = {layout.cell(index).name for index in top.called_cells()} & macros
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in masters & {cell.name for cell in library.each_cell()}:
            target = layout.cell(name)
            if target.child_instances():
                sys.exit(f"stream: {name} from LEF has instances of its own")
            target.clear_shapes()
            source = library.cell(name)
            target.copy_tree(source)
            found.add(name)

    # the srams have no layout in the kit and stay empty, as black boxes
    missing = []
    for name in sorted(masters - found):
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            layout.cell(name).clear_shapes()
        else:
            missing.append(name)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # the deck reads drawn metal only, so the top's pin shapes are copied there
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == args.pin_datatype:
            drawn = layout.layer(info.layer, DRAWN)
            top.shapes(drawn).insert(top.shapes(index))
            copied += top.shapes(index).size()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: {args.out}, {len(found)} cells from the kit, {copied} pin shapes copied to datatype {DRAWN}")


if __name__ == "__main__":
    main()
