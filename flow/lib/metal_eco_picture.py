"""Draw a metal-only ECO over its layout: the spare kits, the spares it used and the wires it changed."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from overview import DBU, FONT_PATHS, SRAM_FILL, SRAM_FRAME, TEXT, Frame, Lettering, Picture, number_text

LAYER_COLORS = {
    "M1": "#3c74a8", "M2": "#d0342c", "M3": "#2e9a4a", "M4": "#f0a020",
    "M5": "#7457a0", "M6": "#9a7a22", "M7": "#17a2b8", "M8": "#8c564b", "M9": "#e377c2",
}
OTHER_LAYER = "#555555"
DIE_FILL, DIE_FRAME = "#fbfbf9", "#3a3a3a"
ROW_FILL, ROW_STRIPE = "#eeeee8", "#e3e3db"
CELL_FRAME = "#dadad2"
FREE_FILL, FREE_FRAME = "#c9b3e0", "#8a6bb0"
TIE_FILL = "#9d85bd"
USED_FILL, USED_FRAME = "#e0218a", "#6e0f44"
REMOVED = "#8a8a8a"
VIA_FILL, VIA_FRAME = "#ffffff", "#222222"
ZOOM_FRAME = "#555555"

LABEL, TITLE = 13, 16
LINE = 1.4 * LABEL
PAD = 12
GAP = 36
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_lefs(paths):
    sizes, classes, via_layers, routing = {}, {}, {}, []
    for path in paths:
        block = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        block = name = "PROPERTYDEFINITIONS"
                    elif words[0] in ("MACRO", "VIA", "LAYER") and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "VIA":
                            via_layers[name] = []
                    continue
                if words[:2] == ["END", name]:
                    block = name = None
                elif block == "MACRO" and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif block == "MACRO" and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif block == "VIA" and words[0] == "LAYER":
                    via_layers[name].append(words[1].rstrip(";"))
                elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                    routing.append(name)
    return sizes, classes, via_layers, routing


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.routes = {}
        self.special = []
        self.via_layers = {}
        self.read()

    def read(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    key = words[0]
                    if key == "DESIGN":
                        self.design = words[1]
                    elif key == "UNITS" and len(words) >= 4:
                        self.dbu = int(words[3])
                    elif key == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif key == "ROW" and len(words) >= 12 and words[6] == "DO":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11]), words[5]))
                    elif key in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
                        section = key
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                if section == "SPECIALNETS":
                    self.special.append(line.strip())
                    continue
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self.add_component(text)
                elif section == "NETS":
                    self.add_net(text)
                elif section == "VIAS":
                    match = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
                    if match and text.startswith("- "):
                        self.via_layers[text.split()[1]] = [match.group(1), match.group(2)]
        if self.die is None or not self.routes:
            raise ValueError(f"{self.path} has no DIEAREA or no routed NETS")

    def add_component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            return
        place = PLACEMENT.search(text)
        if place:
            self.components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))

    def add_net(self, text):
        words = text.rstrip(";").split()
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{self.path}: cannot read the net statement '{text[:80]}'")
        route = []
        inside = False
        for index, word in enumerate(words):
            if word == "+":
                inside = index + 1 < len(words) and words[index + 1] in ROUTE_STARTS
                if not inside:
                    continue
            if inside:
                route.append(word)
        self.routes[words[1]] = " ".join(route)


def wiring(route, via_layers, metals):
    """Wires, patches and vias of one net's routing text, in DEF units."""
    words = route.split()
    shapes = []
    index = 0
    layer = last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
        elif word in ROUTE_STARTS or word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in ("(", "RECT", "VIRTUAL"):
            start = index + (0 if word == "(" else 1)
            close = words.index(")", start)
            values = words[start + 1:close]
            index = close + 1
            if word == "RECT":
                left, bottom, right, top = (int(value) for value in values[:4])
                shapes.append(("rect", layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if word == "(" and last is not None and (x, y) != last:
                first, second = sorted((last, (x, y)))
                shapes.append(("wire", layer, *first, *second))
            last = (x, y)
        else:
            shapes.append(("via", word, *last))

            # points after a via in the same statement continue on the via's other metal
            ends = [name for name in via_layers.get(word, []) if name in metals]
            if layer in ends and len(ends) == 2:
                layer = ends[1 - ends.index(layer)]
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
    return shapes


def shape_layer(shape, via_layers):
    if shape[0] != "via":
        return shape[1]
    return "/".join(layer for layer in via_layers.get(shape[1], []) if layer in LAYER_COLORS) or shape[1]


def footprint(component, sizes, dbu):
    master, x, y, orientation = component
    width, height = sizes.get(master, (0.2, 0.27))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


class Panel:
    """One view of the layout: microns in a window of the die to a box of the picture, clipped to it."""

    def __init__(self, picture, window, left, bottom, scale):
        self.picture = picture
        self.window = window
        self.frame = Frame(window, left, bottom, scale, 0)
        self.scale = scale
        self.clip = db.Region(db.DBox(*self.frame.box(window)).to_itype(DBU))
        self.regions = defaultdict(db.Region)

    def box(self, style, rect, least=0.0):
        x1, y1, x2, y2 = self.frame.box(rect)
        grow_x, grow_y = max(0.0, least - (x2 - x1)) / 2, max(0.0, least - (y2 - y1)) / 2
        self.regions[style].insert(db.DBox(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y).to_itype(DBU))

    def wire(self, style, start, end, width):
        points = [db.DPoint(*self.frame.point(*start)), db.DPoint(*self.frame.point(*end))]
        self.regions[style].insert(db.DPath(points, width, width / 2, width / 2).to_itype(DBU))

    def outline(self, style, rect, width):
        x1, y1, x2, y2 = self.frame.box(rect)
        corners = [db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2), db.DPoint(x1, y1)]
        self.regions[style].insert(db.DPath(corners, width).to_itype(DBU))

    def contains(self, rect):
        return rect[0] < self.window[2] and rect[2] > self.window[0] and \
            rect[1] < self.window[3] and rect[3] > self.window[1]

    def flush(self):
        for style, region in self.regions.items():
            self.picture.shapes(*style).insert(region & self.clip)


def style(fill, frame=None, width=1, level=0):
    return (fill, frame or fill, width, level)


def pale(color, share=0.6):
    values = [int(color[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(value + (255 - value) * share):02x}" for value in values)


def layer_color(layer):
    return LAYER_COLORS.get(layer, OTHER_LAYER)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="tech, cell and macro LEF")
    parser.add_argument("--used", required=True, help="spare cells the ECO used, one instance name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600, help="in pixels")
    parser.add_argument("--margin", type=float, default=3.0, help="um around the change in the zoom")
    parser.add_argument("--font", help="TrueType font of the labels, by default DejaVu Sans where found")
    args = parser.parse_args()

    sizes, classes, via_layers, routing = read_lefs(args.lef)
    if not sizes:
        sys.exit("metal eco picture: no macro sizes in the LEF files")
    with open(args.used) as handle:
        used = [line.split("#", 1)[0].strip() for line in handle]
    used = [name for name in used if name]
    start, final = Layout(args.start), Layout(args.final)
    if start.die != final.die or start.dbu != final.dbu:
        sys.exit("metal eco picture: the two DEFs differ in die area or units")
    missing = [name for name in used if name not in final.components]
    if missing:
        sys.exit(f"metal eco picture: {', '.join(missing)} of {args.used} not placed in {args.final}")
    for layout in (start, final):
        via_layers.update(layout.via_layers)
    dbu = final.dbu
    die = tuple(value / dbu for value in final.die)

    # placement must be untouched in a metal-only change
    moved = sorted(name for name in set(start.components) | set(final.components)
                   if start.components.get(name) != final.components.get(name))
    special = "unchanged" if start.special == final.special else "changed"

    # nets whose routing text differs, split into kept, removed and added shapes
    changed = sorted(name for name in set(start.routes) | set(final.routes)
                     if start.routes.get(name) != final.routes.get(name))
    kept, removed, added = [], [], []
    summary = []
    layers_touched = set()
    for name in changed:
        before = Counter(wiring(start.routes.get(name, ""), via_layers, set(routing)))
        after = Counter(wiring(final.routes.get(name, ""), via_layers, set(routing)))
        kept += list((before & after).elements())
        gone, new = list((before - after).elements()), list((after - before).elements())
        removed += gone
        added += new
        touched = {shape_layer(shape, via_layers) for shape in gone + new}
        layers_touched |= {layer for layer in touched if layer in LAYER_COLORS}
        old_layers = sorted({shape[1] for shape in before if shape[0] != "via"}, key=routing_order(routing))
        new_layers = sorted({shape[1] for shape in after if shape[0] != "via"}, key=routing_order(routing))
        note = "new net" if name not in start.routes else "net removed" if name not in final.routes else ""
        summary.append(f"  {name:24} old {' '.join(old_layers) or '-':14} new {' '.join(new_layers) or '-':14} "
                       f"{len(gone):4} shapes removed {len(new):4} added {note}".rstrip())
    layers = sorted(layers_touched, key=routing_order(routing))

    # zoom window around the added and removed shapes and the used spares, widened to the panel's shape
    points = [(shape[2] / dbu, shape[3] / dbu) for shape in removed + added]
    points += [(shape[4] / dbu, shape[5] / dbu) for shape in removed + added if shape[0] != "via"]
    for name in used:
        rect = footprint(final.components[name], sizes, dbu)
        points += [rect[:2], rect[2:]]
    if not points:
        sys.exit("metal eco picture: the DEFs have the same routing and no spare is used")

    # picture frame
    letters = Lettering(args.font or next((path for path in FONT_PATHS if os.path.exists(path)), None))
    main_width = round(0.6 * (args.width - 2 * PAD - GAP))
    zoom_width = args.width - 2 * PAD - GAP - main_width
    main_scale = main_width / (die[2] - die[0])
    panel_height = (die[3] - die[1]) * main_scale
    legend_height = 3 * LINE + PAD
    caption = LINE + 6
    title_height = 2 * LINE + PAD
    bottom = PAD + legend_height + 8
    height = round(bottom + panel_height + caption + title_height)

    low_x, low_y = min(x for x, _ in points) - args.margin, min(y for _, y in points) - args.margin
    high_x, high_y = max(x for x, _ in points) + args.margin, max(y for _, y in points) + args.margin
    zoom_scale = min(zoom_width / (high_x - low_x), panel_height / (high_y - low_y))
    middle_x, middle_y = (low_x + high_x) / 2, (low_y + high_y) / 2
    half_x, half_y = zoom_width / zoom_scale / 2, panel_height / zoom_scale / 2
    window = (middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y)

    picture = Picture()
    overall = Panel(picture, die, PAD, bottom, main_scale)
    zoom = Panel(picture, window, PAD + main_width + GAP, bottom, zoom_scale)

    # block, rows and macros
    macros, cells = [], []
    for name, component in final.components.items():
        kind = classes.get(component[0], "")
        rect = footprint(component, sizes, dbu)
        if kind.startswith(("BLOCK", "RING", "PAD")):
            macros.append(rect)
        elif kind.startswith("CORE") and not kind.endswith(("SPACER", "WELLTAP")) and zoom.contains(rect) \
                and not name.startswith("spare_"):
            cells.append(rect)
    for panel in (overall, zoom):
        panel.box(style(DIE_FILL), die)
    row_height = min((sizes.get(master, (0, 0.27))[1] for master, *_ in final.components.values()
                      if classes.get(master, "").startswith("CORE")), default=0.27)
    for x, y, length, orientation in final.rows:
        rect = (x / dbu, y / dbu, (x + length) / dbu, y / dbu + row_height)
        overall.box(style(ROW_FILL), rect)
        if zoom.contains(rect):
            zoom.box(style(ROW_STRIPE if orientation.startswith("F") else ROW_FILL), rect)
    for rect in cells:
        zoom.box(style(ROW_FILL, CELL_FRAME), rect)
    for panel in (overall, zoom):
        for rect in macros:
            panel.box(style(SRAM_FILL, SRAM_FRAME, 1, 1), rect)

    # spare kits, and the used spares over them
    kits = defaultdict(list)
    for name, component in final.components.items():
        match = re.match(r"spare_([^_]+)_(\w+)$", name)
        if match:
            kits[match.group(1)].append((name, footprint(component, sizes, dbu)))
    spare_count = sum(1 for members in kits.values() for name, _ in members if not name.endswith("_tie"))
    for members in kits.values():
        rects = [rect for _, rect in members]
        outline = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        overall.box(style(FREE_FILL, FREE_FRAME, 1, 2), outline, least=5)
        for name, rect in members:
            if name in used:
                overall.box(style(USED_FILL, USED_FRAME, 1, 3), rect, least=7)
            elif zoom.contains(rect):
                zoom.box(style(TIE_FILL if name.endswith("_tie") else FREE_FILL, FREE_FRAME, 1, 2), rect)
    for name in used:
        rect = footprint(final.components[name], sizes, dbu)
        zoom.box(style(USED_FILL, USED_FRAME, 2, 3), rect)
        x, y = overall.frame.point((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        ring = [db.DPoint(x + 9 * dx, y + 9 * dy) for dx, dy in ((-1, -1), (1, -1), (1, 1), (-1, 1), (-1, -1))]
        overall.regions[style(USED_FILL, level=8)].insert(db.DPath(ring, 2.5).to_itype(DBU))

    # wires: the unchanged part of each rerouted net pale, removed wires grey, added wires by layer
    zoom_wire = max(3.0, min(5.0, 0.1 * zoom_scale))
    for shapes, level in ((kept, 4), (removed, 5), (added, 6)):
        panels = [(zoom, zoom_wire)] if shapes is kept else [(overall, 2.0), (zoom, zoom_wire)]
        for shape in shapes:
            if shape[0] == "via":
                continue
            if shapes is removed:
                tone, thin = REMOVED, 0.7
            elif shapes is kept:
                tone, thin = pale(layer_color(shape[1])), 1.0
            else:
                tone, thin = layer_color(shape[1]), 1.0
            for panel, width in panels:
                if shape[0] == "rect":
                    panel.box(style(tone, tone, 1, level), tuple(value / dbu for value in shape[2:]))
                else:
                    panel.wire(style(tone, tone, 1, level), (shape[2] / dbu, shape[3] / dbu),
                               (shape[4] / dbu, shape[5] / dbu), width * thin)

    via_size = max(4.0, min(7.0, 0.15 * zoom_scale))
    for shape in added:
        if shape[0] == "via":
            x, y = shape[2] / dbu, shape[3] / dbu
            half = via_size / zoom_scale / 2
            zoom.box(style(VIA_FILL, VIA_FRAME, 1, 7), (x - half, y - half, x + half, y + half))

    # outline of the die and of the zoom window, and the leaders between them
    overall.outline(style(DIE_FRAME, level=8), die, 2)
    zoom.outline(style(ZOOM_FRAME, level=8), window, 2)
    overall.outline(style(ZOOM_FRAME, level=8), window, 1.5)
    overall.flush()
    zoom.flush()
    marks = picture.shapes(ZOOM_FRAME, level=8)
    x1, y1, x2, y2 = overall.frame.box(window)
    for corner_y, panel_y in ((y1, zoom.frame.y1), (y2, zoom.frame.y2)):
        marks.insert(db.DPath([db.DPoint(min(x2, overall.frame.x2), corner_y), db.DPoint(zoom.frame.x1, panel_y)], 0.8))

    # labels of the used spares in the zoom
    for name in used:
        rect = footprint(final.components[name], sizes, dbu)
        x, y = zoom.frame.point((rect[0] + rect[2]) / 2, rect[3])
        y += 6 + LABEL / 2
        width = letters.width(name, LABEL)
        picture.shapes("#ffffff", level=8).insert(db.DBox(x - width / 2 - 3, y - LABEL / 2 - 2,
                                                          x + width / 2 + 3, y + LABEL / 2 + 2))
        label(picture, USED_FRAME, letters.region(name, LABEL, x, y, "center"))

    # captions
    caption_y = bottom + panel_height + 4 + LINE / 2
    label(picture, TEXT, letters.region(f"{final.design} {number_text(die[2] - die[0])} x "
                                      f"{number_text(die[3] - die[1])} um", LABEL, overall.frame.x1, caption_y))
    zoom_text = f"zoom {number_text(round(window[2] - window[0], 1))} x {number_text(round(window[3] - window[1], 1))} um"
    label(picture, TEXT, letters.region(zoom_text, LABEL, zoom.frame.x1, caption_y))
    scale_bar(picture, letters, overall.frame.x2, caption_y, main_scale, die[2] - die[0])
    scale_bar(picture, letters, zoom.frame.x1 + zoom_width, caption_y, zoom_scale, window[2] - window[0])

    # title
    title = (f"metal-only ECO of {final.design}: {len(used)} spare cells used of {spare_count}, "
             f"{len(changed)} nets rerouted, layers {' '.join(layers) or 'none'} touched")
    label(picture, TEXT, letters.region(title, TITLE, PAD, height - PAD - LINE / 2))
    files = f"before {args.start}    after {args.final}"
    label(picture, "#666666", letters.region(files, LABEL, PAD, height - PAD - 1.5 * LINE))

    # legend
    entries = [(FREE_FILL, FREE_FRAME, "spare kit, free"), (TIE_FILL, FREE_FRAME, "spare tie"),
               (USED_FILL, USED_FRAME, "spare used"), (SRAM_FILL, SRAM_FRAME, "macro"),
               (ROW_STRIPE, CELL_FRAME, "rows and cells"), (REMOVED, REMOVED, "wire removed"),
               (VIA_FILL, VIA_FRAME, "via added")]
    wires = [(layer_color(layer), layer_color(layer), f"{layer} added") for layer in layers]
    wires += [(pale(layer_color(layer)), pale(layer_color(layer)), f"{layer} unchanged")
              for layer in sorted({shape[1] for shape in kept if shape[0] != "via"}, key=routing_order(routing))]
    for row, items in enumerate((entries, wires)):
        x, y = PAD, PAD + legend_height - (row + 0.5) * LINE - 4
        for fill, frame, text in items:
            picture.box(fill, frame, 1, x, y - 6, x + 14, y + 6)
            label(picture, TEXT, letters.region(text, LABEL, x + 20, y))
            x += 20 + letters.width(text, LABEL) + 22
    note = f"cells moved, added or removed {len(moved)}, special nets {special}"
    label(picture, "#666666", letters.region(note, LABEL, PAD, PAD + legend_height - 2.5 * LINE - 4))

    picture.render(args.out, args.width, height)

    print(f"metal eco picture of {args.final} against {args.start}")
    print(f"spares used {len(used)} of {spare_count}: {' '.join(used)}")
    print(f"nets rerouted {len(changed)}, layers touched {' '.join(layers) or 'none'}, "
          f"shapes removed {len(removed)} added {len(added)} kept {len(kept)}")
    print("\n".join(summary))
    print(f"cells moved, added or removed {len(moved)}{': ' + ' '.join(moved[:5]) if moved else ''}, "
          f"special nets {special}")
    print(f"zoom window ({window[0]:.1f}, {window[1]:.1f}) to ({window[2]:.1f}, {window[3]:.1f}) um")
    print(f"picture {args.out} {args.width} x {height} px")


def label(picture, color, region):
    picture.shapes(color, level=9).insert(region)


def routing_order(routing):
    order = {layer: index for index, layer in enumerate(routing)}
    return lambda layer: (order.get(layer, len(order)), layer)


def scale_bar(picture, letters, right, y, scale, span):
    bar = next((value for value in (100, 50, 20, 10, 5, 2, 1) if value <= span / 5), 0.5)
    text = f"{number_text(bar)} um"
    length = bar * scale
    end = right - letters.width(text, LABEL) - 8
    picture.box(TEXT, TEXT, 1, end - length, y - 1, end, y + 1)
    picture.box(TEXT, TEXT, 1, end - length, y - 5, end - length + 1.5, y + 5)
    picture.box(TEXT, TEXT, 1, end - 1.5, y - 5, end, y + 5)
    label(picture, TEXT, letters.region(text, LABEL, end + 8, y))


if __name__ == "__main__":
    main()
