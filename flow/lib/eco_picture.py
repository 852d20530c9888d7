"""Draw what an ECO changed: the cells that it added and removed against the cells it kept."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# layer, fill colour, frame colour, label
KINDS = [
    ("kept", "#c9c9c9", "#b0b0b0"),
    ("macro", "#d9dee6", "#66768a"),
    ("removed", "#3c74a8", "#1f4f80"),
    ("added", "#d0342c", "#8a1c16"),
    ("added flop", "#f0a020", "#9a6200"),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flops", default="SDF", help="prefix of the masters drawn as flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, start = read_def(args.start)
    _, final = read_def(args.final)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(KINDS)}
    counts = {kind: 0 for kind, _, _ in KINDS}

    def draw(kind, master, x, y):
        width, height = sizes.get(master, (0.5, 0.27))
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1

    for name, (master, x, y) in final.items():
        if PHYSICAL.match(master):
            continue
        if master.startswith("fakeram"):
            kind = "macro"
        elif name in start:
            kind = "kept"
        elif master.startswith(args.flops):
            kind = "added flop"
        else:
            kind = "added"
        draw(kind, master, x, y)
    for name, (master, x, y) in start.items():
        if name not in final and not PHYSICAL.match(master):
            draw("removed", master, x, y)
    top.shapes(layers["kept"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                db.DPoint(die[0], die[1])], 0.3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for kind, fill, frame in KINDS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[kind]
        properties.source_cellview = index
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(args.pixels * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.pixels, height)
    print(", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
