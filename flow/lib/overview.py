"""Draw a small overview of a floorplan DEF: outline, SRAMs, PE regions and pin sides."""

import argparse
import glob
import os
import re
import struct
import sys

import klayout.db as db
import klayout.lay as lay

FONT_PATHS = [
    "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf",
    "/usr/share/fonts/dejavu/DejaVuSans.ttf",
    "/usr/share/fonts/TTF/DejaVuSans.ttf",
]

MACRO_ROLES = [
    (r"u_read_buffer_(\d+)\.", ["read", "buffer {}"]),
    (r"u_cost_table\.", ["cost", "table"]),
    (r"u_hap\w*\.", ["haplotype"]),
    (r"u_boundary_(\d+)\.", ["boundary", "bank {}"]),
]

PIN_GROUPS = [
    ("stream in", r"s_axis_", "#3c74a8"),
    ("score out", r"m_score_", "#b85a3c"),
    ("AXI4-Lite", r"s_axil_", "#7457a0"),
    ("scan", r"scan_", "#9a7a22"),
]
OTHER_PINS = ("other", "", "#808080")
CLOCK_PINS = ["clk", "rst_n", "axil_clk_phase"]
CLOCK_COLOR = "#c0392b"

DIE_FILL, DIE_FRAME = "#f6f6f3", "#3a3a3a"
PE_FILLS = ["#d5e8cc", "#bcd8ae", "#d3e6e8", "#b9d5d6"]
PE_FRAME, PE_TEXT = "#86ad7a", "#2d4a26"
SRAM_FILL, SRAM_FRAME = "#d9dee6", "#66768a"
SRAM_FILLS = {"read": "#cddcef", "cost": "#f1e0bd", "haplotype": "#e4d6ec", "boundary": "#d9dee6"}
SRAM_FRAMES = {"read": "#5b7fa6", "cost": "#a9874a", "haplotype": "#876a99", "boundary": "#66768a"}
TEXT = "#222222"

LABEL, NUMBER = 13, 16
LINE = 1.3 * LABEL
MARKER = 11
PAD = 10
LANE_WIDTH, LANE_GAP = 5, 2

# the picture is drawn in pixels, on a grid of a hundredth of a pixel
DBU = 0.01


class TrueTypeFont:
    def __init__(self, path):
        with open(path, "rb") as stream:
            self.data = data = stream.read()
        tables = {}
        for index in range(struct.unpack_from(">H", data, 4)[0]):
            tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * index)
            tables[tag.decode("latin-1")] = offset
        self.units = struct.unpack_from(">H", data, tables["head"] + 18)[0]
        long_loca = struct.unpack_from(">h", data, tables["head"] + 50)[0]
        glyphs = struct.unpack_from(">H", data, tables["maxp"] + 4)[0]
        metrics = struct.unpack_from(">H", data, tables["hhea"] + 34)[0]
        self.advances = struct.unpack_from(f">{2 * metrics}H", data, tables["hmtx"])[0::2]
        if long_loca:
            self.loca = struct.unpack_from(f">{glyphs + 1}I", data, tables["loca"])
        else:
            self.loca = [2 * value for value in struct.unpack_from(f">{glyphs + 1}H", data, tables["loca"])]
        self.glyf = tables["glyf"]
        self.cmap = self.unicode_subtable(tables["cmap"])

    def unicode_subtable(self, base):
        data = self.data
        for index in range(struct.unpack_from(">H", data, base + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", data, base + 4 + 8 * index)
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack_from(">H", data, base + offset)[0] == 4:
                return base + offset
        raise ValueError("the font has no format 4 Unicode character map")

    def glyph_index(self, code):
        data, table = self.data, self.cmap
        segments = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends_at = table + 14
        starts_at = ends_at + 2 * segments + 2
        deltas_at = starts_at + 2 * segments
        ranges_at = deltas_at + 2 * segments
        for segment in range(segments):
            if struct.unpack_from(">H", data, ends_at + 2 * segment)[0] < code:
                continue
            start = struct.unpack_from(">H", data, starts_at + 2 * segment)[0]
            if start > code:
                return 0
            delta = struct.unpack_from(">h", data, deltas_at + 2 * segment)[0]
            range_offset = struct.unpack_from(">H", data, ranges_at + 2 * segment)[0]
            if range_offset == 0:
                return (code + delta) & 0xFFFF
            glyph = struct.unpack_from(">H", data, ranges_at + 2 * segment + range_offset + 2 * (code - start))[0]
            return (glyph + delta) & 0xFFFF if glyph else 0
        return 0

    def advance(self, glyph):
        return self.advances[min(glyph, len(self.advances) - 1)]

    def contours(self, glyph):
        data = self.data
        if self.loca[glyph] == self.loca[glyph + 1]:
            return []
        at = self.glyf + self.loca[glyph]
        count = struct.unpack_from(">h", data, at)[0]
        if count < 0:
            return self.composite_contours(at + 10)
        ends = struct.unpack_from(f">{count}H", data, at + 10)
        at += 10 + 2 * count
        at += 2 + struct.unpack_from(">H", data, at)[0]
        total = ends[-1] + 1
        flags = []
        while len(flags) < total:
            flag = data[at]
            at += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * data[at])
                at += 1
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            values, value = [], 0
            for flag in flags:
                if flag & short:
                    value += data[at] if flag & same else -data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack_from(">h", data, at)[0]
                    at += 2
                values.append(value)
            coordinates.append(values)
        points = [(x, y, flag & 1) for x, y, flag in zip(coordinates[0], coordinates[1], flags)]
        result, first = [], 0
        for end in ends:
            result.append(points[first:end + 1])
            first = end + 1
        return result

    def composite_contours(self, at):
        data = self.data
        result = []
        while True:
            flags, glyph = struct.unpack_from(">HH", data, at)
            at += 4
            if flags & 1:
                dx, dy = struct.unpack_from(">hh", data, at)
                at += 4
            else:
                dx, dy = struct.unpack_from(">bb", data, at)
                at += 2
            a, b, c, d = 1.0, 0.0, 0.0, 1.0
            if flags & 8:
                a = d = struct.unpack_from(">h", data, at)[0] / 16384
                at += 2
            elif flags & 0x40:
                a, d = (value / 16384 for value in struct.unpack_from(">hh", data, at))
                at += 4
            elif flags & 0x80:
                a, b, c, d = (value / 16384 for value in struct.unpack_from(">hhhh", data, at))
                at += 8
            for contour in self.contours(glyph):
                result.append([(a * x + c * y + dx, b * x + d * y + dy, on) for x, y, on in contour])
            if not flags & 0x20:
                return result


def flatten(contour, steps=5):
    expanded = []
    for index, (x, y, on) in enumerate(contour):
        previous = contour[index - 1]
        if not on and not previous[2]:
            expanded.append(((x + previous[0]) / 2, (y + previous[1]) / 2, 1))
        expanded.append((x, y, on))
    start = next(index for index, point in enumerate(expanded) if point[2])
    expanded = expanded[start:] + expanded[:start]
    points = []
    for index, (x, y, on) in enumerate(expanded):
        if on:
            points.append((x, y))
            continue
        x0, y0 = points[-1]
        x2, y2, _ = expanded[(index + 1) % len(expanded)]
        for step in range(1, steps):
            t = step / steps
            points.append(((1 - t) ** 2 * x0 + 2 * t * (1 - t) * x + t * t * x2,
                           (1 - t) ** 2 * y0 + 2 * t * (1 - t) * y + t * t * y2))
    return points


class Lettering:
    """Text as polygons, from a TrueType font or else from KLayout's own stroke font."""

    def __init__(self, path):
        self.font = TrueTypeFont(path) if path else None
        self.glyphs = {}
        if self.font is None:
            self.generator = db.TextGenerator.default_generator()
            self.cap = 0.6
        else:
            letter = self.font.contours(self.font.glyph_index(ord("H")))
            self.cap = max(y for contour in letter for _, y, _ in contour) / self.font.units

    def glyph(self, char, size):
        key = (char, size)
        if key not in self.glyphs:
            font = self.font
            index = font.glyph_index(ord(char))
            scale = size / font.units / DBU
            region = db.Region()
            for contour in font.contours(index):
                points = [db.Point(round(x * scale), round(y * scale)) for x, y in flatten(contour)]

                # contours combine by parity, which holds only for fonts without overlapping contours
                if len(points) > 2:
                    region ^= db.Region(db.Polygon(points))
            self.glyphs[key] = (region, font.advance(index) * size / font.units)
        return self.glyphs[key]

    def stroke(self, text, size):
        return self.generator.text(text.upper(), DBU, 0.75 * size / self.generator.dheight())

    def width(self, text, size):
        if self.font is None:
            return self.stroke(text, size).bbox().width() * DBU
        return sum(self.glyph(char, size)[1] for char in text)

    def region(self, text, size, x, y, align="left"):
        """Text with its cap height centred on y."""
        x -= {"left": 0, "center": 0.5, "right": 1}[align] * self.width(text, size)
        y -= self.cap * size / 2
        if self.font is None:
            return self.stroke(text, size).moved(round(x / DBU), round(y / DBU))
        region = db.Region()
        for char in text:
            shapes, advance = self.glyph(char, size)
            region += shapes.moved(round(x / DBU), round(y / DBU))
            x += advance
        return region


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()] if match else []


def placement(statement):
    match = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    return (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None


def read_def(path, macro_sizes):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.MULTILINE).group(1)
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE).group(1))
    area = re.search(r"^DIEAREA\s+(.*?);", text, re.MULTILINE).group(1)
    corners = [int(value) / units for value in re.findall(r"-?\d+", area)]
    die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

    macros = []
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = placement(statement)
        if len(words) < 3 or words[2] not in macro_sizes or place is None:
            continue
        width, height = macro_sizes[words[2]]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / units, place[1] / units
        macros.append((words[1], (x, y, x + width, y + height)))

    regions = {}
    for statement in section(text, "REGIONS"):
        words = statement.split("+")[0].split()
        numbers = [int(value) / units for value in re.findall(r"-?\d+", " ".join(words[2:]))]
        regions[words[1]] = [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                             for x1, y1, x2, y2 in zip(*[iter(numbers)] * 4)]

    pins = []
    for statement in section(text, "PINS"):
        place = placement(statement)
        if place is not None and not re.search(r"\+\s*USE\s+(?:POWER|GROUND)\b", statement):
            pins.append((statement.split()[1], place[0] / units, place[1] / units))
    return design, die, macros, regions, pins


def macro_label(name):
    for pattern, lines in MACRO_ROLES:
        match = re.match(pattern, name)
        if match:
            return [line.format(*match.groups()) for line in lines]
    return [name.split(".")[0].removeprefix("u_")]


def pin_side(die, x, y):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def group_pins(pins, die):
    sides = {side: {} for side in ("west", "south", "east", "north")}
    clock = {}
    for name, x, y in pins:
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        side = pin_side(die, x, y)
        if base in CLOCK_PINS and side == "north":
            clock[base] = (x, y)
            continue
        group = next((entry for entry in PIN_GROUPS if re.match(entry[1], base)), OTHER_PINS)
        if base in CLOCK_PINS:
            group = ("clock entry", "", CLOCK_COLOR)
        sides[side].setdefault(group, []).append((x, y))
    order = [group[0] for group in PIN_GROUPS] + ["clock entry", OTHER_PINS[0]]
    lanes = {side: sorted(groups.items(), key=lambda item: order.index(item[0][0]))
             for side, groups in sides.items()}
    return lanes, clock


def lane_depth(groups):
    return LANE_GAP + len(groups) * (LANE_WIDTH + LANE_GAP) if groups else 0


def side_label_width(letters, groups):
    return max((letters.width(name, LABEL) for (name, _, _), _ in groups), default=-6) + 6


def touching(first, second):
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    return (overlap_x > 0 and overlap_y >= 0) or (overlap_y > 0 and overlap_x >= 0)


def number_text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


class Frame:
    """Microns of the die to pixels of the picture, y upwards."""

    def __init__(self, die, left, bottom, scale, width):
        self.die, self.left, self.bottom, self.scale, self.width = die, left, bottom, scale, width
        self.x1, self.y1 = self.point(die[0], die[1])
        self.x2, self.y2 = self.point(die[2], die[3])

    def point(self, x, y):
        return self.left + (x - self.die[0]) * self.scale, self.bottom + (y - self.die[1]) * self.scale

    def box(self, rect):
        return (*self.point(rect[0], rect[1]), *self.point(rect[2], rect[3]))


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("overview")
        self.styles = []

    def shapes(self, fill, frame=None, width=1, level=0):
        """Shapes of one style. Higher levels are drawn over lower ones, and within a level a later style
        over an earlier one."""
        style = (level, fill, frame or fill, width)
        if style not in self.styles:
            self.styles.append(style)
        return self.top.shapes(self.layout.layer(self.styles.index(style) + 1, 0))

    def box(self, fill, frame, width, x1, y1, x2, y2):
        self.shapes(fill, frame, width).insert(db.DBox(x1, y1, x2, y2))

    def text(self, fill, region):
        self.shapes(fill, level=1).insert(region)

    def render(self, path, width, height):
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("text-visible", "false"), ("drawing-workers", "1")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        for index, (_, fill, frame, line) in sorted(enumerate(self.styles), key=lambda entry: entry[1][0]):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index + 1}/0@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.width = line
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        # the view is zoomed first because the image keeps the view's zoom and ignores its target box
        view.zoom_box(db.DBox(0, 0, width, height))
        view.save_image_with_options(path, width, height, 0, 3, 0, db.DBox(0, 0, width, height), False)


def draw_regions(picture, letters, frame, regions):
    names = sorted((name for name in regions if re.fullmatch(r"pe_\d+", name)), key=lambda name: int(name[3:]))

    # touching regions take different tones, also across the fold
    tones = {}
    for name in names:
        taken = {tones[other] for other in tones
                 if any(touching(first, second) for first in regions[name] for second in regions[other])}
        tones[name] = next((tone for tone in PE_FILLS if tone not in taken), PE_FILLS[0])
        area = db.Region()
        for rect in regions[name]:
            area.insert(db.DBox(*frame.box(rect)).to_itype(DBU))
        picture.shapes(tones[name], PE_FRAME).insert(area.merged())
        largest = max(regions[name], key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
        x1, y1, x2, y2 = frame.box(largest)
        picture.text(PE_TEXT, letters.region(name[3:], NUMBER, (x1 + x2) / 2, (y1 + y2) / 2, "center"))


def draw_macros(picture, letters, frame, macros):
    for name, rect in sorted(macros):
        lines = macro_label(name)
        x1, y1, x2, y2 = frame.box(rect)
        fill, outline = SRAM_FILLS.get(lines[0], SRAM_FILL), SRAM_FRAMES.get(lines[0], SRAM_FRAME)
        picture.box(fill, outline, 1, x1, y1, x2, y2)
        first = (y1 + y2) / 2 + (len(lines) - 1) * LINE / 2
        for row, text in enumerate(lines):
            picture.text(TEXT, letters.region(text, LABEL, (x1 + x2) / 2, first - row * LINE, "center"))


def draw_pins(picture, letters, frame, lanes):
    for side, groups in lanes.items():
        if not groups:
            continue
        for lane, ((_, _, tone), places) in enumerate(groups):
            near = LANE_GAP + lane * (LANE_WIDTH + LANE_GAP)
            far = near + LANE_WIDTH
            ticks = picture.shapes(tone)
            for x, y in places:
                px, py = frame.point(x, y)
                if side == "west":
                    ticks.insert(db.DBox(frame.x1 - far, py - 0.5, frame.x1 - near, py + 0.5))
                elif side == "east":
                    ticks.insert(db.DBox(frame.x2 + near, py - 0.5, frame.x2 + far, py + 0.5))
                elif side == "south":
                    ticks.insert(db.DBox(px - 0.5, frame.y1 - far, px + 0.5, frame.y1 - near))
                else:
                    ticks.insert(db.DBox(px - 0.5, frame.y2 + near, px + 0.5, frame.y2 + far))

        # the groups of a side interleave, so their names are stacked in lane order at the middle pin
        depth = lane_depth(groups)
        along = sorted(frame.point(x, y)[side in ("west", "east")] for _, places in groups for x, y in places)
        middle = along[len(along) // 2]
        if side in ("west", "east"):
            first = middle + (len(groups) - 1) * LINE / 2
            first = max(min(first, frame.y2 - LINE / 2), frame.y1 + (len(groups) - 0.5) * LINE)
            x, align = (frame.x1 - depth - 6, "right") if side == "west" else (frame.x2 + depth + 6, "left")
            for row, ((name, _, tone), _) in enumerate(groups):
                picture.text(tone, letters.region(name, LABEL, x, first - row * LINE, align))
        else:
            widths = [letters.width(name, LABEL) for (name, _, _), _ in groups]
            total = sum(widths) + 16 * (len(groups) - 1)
            x = max(min(middle - total / 2, frame.width - PAD - total), PAD)
            y = frame.y1 - depth - 4 - LINE / 2 if side == "south" else frame.y2 + depth + 4 + LINE / 2
            for ((name, _, tone), _), width in zip(groups, widths):
                picture.text(tone, letters.region(name, LABEL, x, y))
                x += width + 16


def draw_clock(picture, letters, frame, clock):
    x = sum(frame.point(*place)[0] for place in clock.values()) / len(clock)
    base = frame.y2 + 1
    picture.shapes(CLOCK_COLOR).insert(db.DPolygon([db.DPoint(x, base), db.DPoint(x - 6, base + MARKER),
                                                    db.DPoint(x + 6, base + MARKER)]))
    text = "clock entry (" + ", ".join(name for name in CLOCK_PINS if name in clock) + ")"
    width = letters.width(text, LABEL)
    start = max(min(x - width / 2, frame.width - PAD - width), PAD)
    picture.text(CLOCK_COLOR, letters.region(text, LABEL, start, base + MARKER + 4 + LINE / 2))


def draw_legend(picture, letters, frame, design, die):
    x, y = frame.x1, PAD + LINE / 2
    text = f"{design} outline {number_text(die[2] - die[0])} x {number_text(die[3] - die[1])} um"
    picture.text(TEXT, letters.region(text, LABEL, x, y))
    x += letters.width(text, LABEL) + 28

    bar = next((value for value in (100, 50, 20, 10, 5, 2) if value <= (die[2] - die[0]) / 5), 1)
    length = bar * frame.scale
    picture.box(TEXT, TEXT, 1, x, y - 1, x + length, y + 1)
    picture.box(TEXT, TEXT, 1, x, y - 5, x + 1.5, y + 5)
    picture.box(TEXT, TEXT, 1, x + length - 1.5, y - 5, x + length, y + 5)
    x += length + 8
    picture.text(TEXT, letters.region(f"{bar} um", LABEL, x, y))
    x += letters.width(f"{bar} um", LABEL) + 28

    picture.box(PE_FILLS[0], PE_FRAME, 1, x, y - 7, x + 11, y + 7)
    picture.box(PE_FILLS[1], PE_FRAME, 1, x + 11, y - 7, x + 22, y + 7)
    picture.text(TEXT, letters.region("PE regions, numbered along the array", LABEL, x + 30, y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, by default the platform's fakeram*.lef")
    parser.add_argument("--font", help="TrueType font of the labels, by default DejaVu Sans where found")
    parser.add_argument("--width", type=int, default=1000, help="in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform_lefs = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/fakeram*.lef")
    lefs = args.lef or sorted(glob.glob(platform_lefs))
    macro_sizes = read_macro_sizes(lefs)
    if not macro_sizes:
        sys.exit("overview: no macro LEF given or found")
    design, die, macros, regions, pins = read_def(args.def_file, macro_sizes)

    font = args.font or next((path for path in FONT_PATHS if os.path.exists(path)), None)
    if font is None:
        print("overview: no TrueType font found, the labels are drawn in capitals", file=sys.stderr)
    letters = Lettering(font)

    # margins and scale
    lanes, clock = group_pins(pins, die)
    left = PAD + side_label_width(letters, lanes["west"]) + lane_depth(lanes["west"])
    right = PAD + side_label_width(letters, lanes["east"]) + lane_depth(lanes["east"])
    scale = (args.width - left - right) / (die[2] - die[0])
    bottom = 2 * PAD + LINE + lane_depth(lanes["south"]) + (LINE + 4 if lanes["south"] else 0)
    top = PAD + max(lane_depth(lanes["north"]) + (LINE + 4 if lanes["north"] else 0),
                    MARKER + 4 + LINE if clock else 0)
    height = round(bottom + (die[3] - die[1]) * scale + top)
    frame = Frame(die, left, bottom, scale, args.width)

    picture = Picture()
    picture.box(DIE_FILL, DIE_FILL, 1, frame.x1, frame.y1, frame.x2, frame.y2)
    draw_regions(picture, letters, frame, regions)
    draw_macros(picture, letters, frame, macros)
    corners = [(frame.x1, frame.y1), (frame.x2, frame.y1), (frame.x2, frame.y2), (frame.x1, frame.y2)]
    picture.shapes(DIE_FRAME, level=1).insert(db.DPath([db.DPoint(*point) for point in corners + corners[:1]], 2))
    draw_pins(picture, letters, frame, lanes)
    if clock:
        draw_clock(picture, letters, frame, clock)
    draw_legend(picture, letters, frame, design, die)
    picture.render(args.out, args.width, height)


if __name__ == "__main__":
    main()
