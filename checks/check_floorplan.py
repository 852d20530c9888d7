#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        match = pattern.match(lines[index])
        index += 1
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.count("{") > value.count("}"):
            while value.count("{") > value.count("}") and index < len(lines):
                value += "\n" + lines[index]
                index += 1
        settings[name] = value.strip("{}").split()
        settings[name + ".raw"] = value
    return settings


def tcl_words(text):
    """The top-level words of a Tcl list, braces kept off."""
    words, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if depth == 0 and character.isspace():
            if word:
                words.append(word)
            word = ""
            continue
        word += character
    if word:
        words.append(word)
    return words


def expected_macros(settings):
    """Macros and channels that the settings' roles and pairs ask for."""
    roles = tcl_words(tcl_words(settings["macro_roles.raw"])[0])
    count = sum(int(tcl_words(roles[index + 1])[2]) for index in range(0, len(roles), 2))
    pairs = tcl_words(tcl_words(settings["macro_pairs.raw"])[0])
    facing = [index for index in range(0, len(pairs), 3) if tcl_words(pairs[index + 1])]
    return count, len(facing)


def setting(settings, name, kind=str):
    if name not in settings:
        raise SystemExit(f"setting {name} is missing from the settings file")
    value = settings[name]
    if kind is list:
        return value
    return kind(value[0])


def read_lefs(folder):
    masters = {}
    sites = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split() if kind else [])
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                               float(step_x) / units, float(step_y) / units))

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        fields = item.lstrip("- ").split()
        name, master = fields[0], fields[1]
        component = {"master": master, "placed": None, "orient": None, "halo": None, "status": None}
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if place:
            component["status"] = place.group(1)
            component["placed"] = (float(place.group(2)) / units, float(place.group(3)) / units)
            component["orient"] = place.group(4)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        if halo:
            component["halo"] = tuple(float(value) / units for value in halo.groups())
        components[name] = component
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        fields = item.lstrip("- ").split()
        name = fields[0]
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pin = pins.setdefault(name, {"layers": set(), "boxes": [], "use": use.group(1) if use else "SIGNAL"})
        for port in re.split(r"\+\s+PORT\b", item)[1:] or [item]:
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            for layer, x1, y1, x2, y2 in shapes:
                pin["layers"].add(layer)
                if place:
                    x, y = float(place.group(1)), float(place.group(2))
                    pin["boxes"].append(((x + float(x1)) / units, (y + float(y1)) / units,
                                         (x + float(x2)) / units, (y + float(y2)) / units))
    design["pins"] = pins

    design["blockages"] = []
    for item in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in item:
            numbers = [float(value) / units for value in re.findall(r"-?\d+", item.split("RECT", 1)[1])]
            design["blockages"].append({"soft": "SOFT" in item, "box": tuple(numbers[:4])})

    regions = {}
    for item in statements(section(text, "REGIONS")):
        name = item.lstrip("- ").split()[0]
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        regions[name] = [tuple(float(value) / units for value in box) for box in boxes]
    # the array's regions are pe_N; a unit's own fence, such as the banks' wrappers', is kept apart
    design["regions"] = {name: boxes for name, boxes in regions.items() if name.startswith("pe_")}
    design["unit_regions"] = {name: boxes for name, boxes in regions.items() if not name.startswith("pe_")}

    groups = {}
    for item in statements(section(text, "GROUPS")):
        fields = item.lstrip("- ").split()
        region = re.search(r"\+\s+REGION\s+(\S+)", item)
        members = []
        for field in fields[1:]:
            if field == "+":
                break
            members.append(field)
        groups[fields[0]] = {"region": region.group(1) if region else None, "members": members}
    design["groups"] = {name: group for name, group in groups.items() if group["region"] in design["regions"]}

    nets = {}
    routed_layers = {}
    for item in statements(section(text, "NETS")):
        name = item.lstrip("- ").split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+", 1)[0])
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = {}
    for item in statements(section(text, "SPECIALNETS")):
        name = item.lstrip("- ").split()[0]
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    design["special_layers"] = special_layers
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def result(self, key, passed, message):
        print(f"{'pass' if passed else 'FAIL'} {key}: {message}")
        if not passed:
            self.failures.append(key)


def outline(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def on_step(value, step):
    count = value / step
    return abs(count - round(count)) < 1e-6


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_utilization(checker, design, masters, settings, label):
    target = setting(settings, "target_utilization", float)
    tolerance = setting(settings, "utilization_tolerance", float)
    die = design["die"]
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        width, height, kind = masters[component["master"]]
        if kind[:1] == ["BLOCK"]:
            macros += width * height
        elif "WELLTAP" not in kind and "ENDCAP" not in kind:
            cells += width * height
    utilization = (cells + macros) / area_of(die)
    if setting(settings, "utilization_at_least", int):
        checker.result("utilization", utilization >= target,
                       f"{100 * utilization:.1f}% of the die at the {label} (at least {100 * target:.0f}%, "
                       f"cells {cells:.0f} um2, macros {macros:.0f} um2)")
        return
    checker.result("utilization", abs(utilization - target) <= tolerance,
                   f"{100 * utilization:.1f}% of the die at the {label} (target {100 * target:.0f}%, "
                   f"cells {cells:.0f} um2, macros {macros:.0f} um2)")


def check_outline(checker, design, settings, label):
    """The die against the frozen outline, and its aspect ratio against the target."""
    target = setting(settings, "aspect_ratio", float)
    tolerance = setting(settings, "aspect_tolerance", float)
    frozen = [float(value) for value in setting(settings, "frozen_outline", list)]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    checker.result("aspect_ratio", abs(ratio / target - 1) <= tolerance,
                   f"{width:.3f} x {height:.3f} um is {ratio:.4f}:1 at the {label} "
                   f"(target {target}:1 within {100 * tolerance:.1f}%)")
    if len(frozen) == 2:
        matches = abs(width - frozen[0]) < 1e-3 and abs(height - frozen[1]) < 1e-3
        checker.result("outline", matches, f"{width:.3f} x {height:.3f} um at the {label}, "
                       f"frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")


def check_array(checker, design, masters, settings, label):
    target = setting(settings, "target_utilization", float)
    margin = setting(settings, "array_density_margin", float)
    region_area = sum(area_of(box) for boxes in design["regions"].values() for box in boxes)
    member_area = 0.0
    for group in design["groups"].values():
        for member in group["members"]:
            component = design["components"].get(member)
            if component:
                width, height, _ = masters[component["master"]]
                member_area += width * height
    if region_area == 0 or not design["groups"]:
        checker.result("array_density", False, "the DEF has no regions or groups for the array")
        return
    density = member_area / region_area
    limit = settings.get("array_density_limit", [])
    if limit:
        # the array's cells grow from synthesis to the routed layout by array_growth, which release 1.4
        # measured; what they would take routed is held to the limit
        limit = float(limit[0])
        growth = setting(settings, "array_growth", float)
        checker.result("array_density", density * growth <= limit,
                       f"{100 * density:.1f}% in the array's {len(design['regions'])} regions at the {label} "
                       f"({member_area:.0f} of {region_area:.0f} um2), {100 * density * growth:.1f}% routed at "
                       f"a growth of {growth}, limit {100 * limit:.0f}%")
        return
    checker.result("array_density", density <= target + margin,
                   f"{100 * density:.1f}% in the array's {len(design['regions'])} regions at the {label} "
                   f"({member_area:.0f} of {region_area:.0f} um2, limit {100 * (target + margin):.0f}%)")


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def check_regions(checker, design, masters, settings, label):
    """Density of each region of the rows on the given DEF: the array's PE regions together, each channel between
    facing macro columns (outside the array), the interface strip and the rest. A placed DEF's cells grow to the
    routed layout by region_growth, which release 1.4 measured; a routed DEF counts as it is."""
    limit = settings.get("region_density_limit", [])
    if not limit:
        return
    limit = float(limit[0])
    routed = any(design["routed_layers"].values())
    array_growth = 1.0 if routed else setting(settings, "array_placed_growth", float)
    other_growth = 1.0 if routed else setting(settings, "region_placed_growth", float)
    least = setting(settings, "region_least_area", float)
    interface = setting(settings, "interface_width", float)
    margin = setting(settings, "core_margin_y", float)
    die = design["die"]
    blocked = []
    columns = []
    # where the settings give the wrappers' own growth, the channel between two boundary banks is
    # the wrapper region, held with that growth from placement to routing
    wrapper_growth = float(settings["wrapper_region_growth"][0]) if settings.get("wrapper_region_growth") else None
    boundary_pattern = tcl_words(dict(zip(*[iter(tcl_words(tcl_words(settings["macro_roles.raw"])[0]))] * 2))
                                 ["boundary"])[1]
    boundary_columns = []
    for name, component in design["components"].items():
        if masters[component["master"]][2][:1] != ["BLOCK"] or not component["placed"]:
            continue
        box = outline(component, masters)
        halo = component["halo"] or (0.0, 0.0, 0.0, 0.0)
        blocked.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        columns.append((box[0] - halo[0], box[2] + halo[2]))
        if fnmatch.fnmatchcase(name, boundary_pattern):
            boundary_columns.append((box[0] - halo[0], box[2] + halo[2]))
    if not blocked:
        checker.result("region_density", False, "the DEF has no placed macros")
        return
    band_top = max(box[3] for box in blocked)
    region_boxes = [box for boxes in design["regions"].values() for box in boxes]

    def zone(x, y):
        if y < die[1] + margin or y > die[3] - margin:
            return None
        if any(inside(box, x, y) for box in region_boxes):
            return "array"
        if any(inside(box, x, y) for box in blocked):
            return None
        if y < band_top:
            if x < die[0] + interface:
                return "interface strip"
            west = [right for left, right in columns if right <= x]
            east = [left for left, right in columns if left > x]
            if west and east:
                if wrapper_growth and any(right == max(west) for _, right in boundary_columns) and \
                        any(left == min(east) for left, _ in boundary_columns):
                    return f"wrapper region x {max(west):.1f} to {min(east):.1f}"
                return f"between x {max(west):.1f} and {min(east):.1f}"
        return "rest"

    rows = {}
    step_x, step_y = 0.5, 0.27
    y = die[1] + step_y / 2
    while y < die[3]:
        x = die[0] + step_x / 2
        while x < die[2]:
            name = zone(x, y)
            if name:
                rows[name] = rows.get(name, 0.0) + step_x * step_y
            x += step_x
        y += step_y
    used = {}
    for component in design["components"].values():
        width, height, kind = masters[component["master"]]
        if kind[:1] == ["BLOCK"] or not component["placed"] or "SPACER" in kind or \
                component["master"].startswith(("FILLER", "DECAP")):
            continue
        x, y = component["placed"]
        name = zone(x + width / 2, y + height / 2)
        used[name] = used.get(name, 0.0) + width * height
    problems, lines, small = [], [], []
    for name in sorted(rows):
        density = used.get(name, 0.0) / rows[name]
        text = f"{name} {100 * density:.1f}% of {rows[name]:.0f} um2"
        if rows[name] < least:
            small.append(text)
            continue
        growth = array_growth if name == "array" else other_growth
        if name.startswith("wrapper region") and not routed:
            growth = wrapper_growth
        lines.append(text + (f" ({100 * density * growth:.1f}% routed)" if growth != 1.0 else ""))
        if density * growth > limit:
            problems.append(name)
    stage = "routed" if routed else f"placed, growth to routed {array_growth} in the array and {other_growth} elsewhere"
    checker.result("region_density", not problems and bool(lines),
                   f"at the given stage ({stage}), limit {100 * limit:.0f}%: " + "; ".join(lines) +
                   (f"; over the limit: {', '.join(problems)}" if problems else "") +
                   (f"; slivers under {least:g} um2 not held: {'; '.join(small)}" if small else ""))


def check_pin_order(checker, design, settings):
    """The order of the signal pins along each edge against a table of place_pin commands."""
    reference = settings.get("pin_order_reference", [])
    if not reference:
        return
    path = reference[0]
    if not os.path.isabs(path):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", path)
    table = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"place_pin -pin_name \{([^}]+)\} .*-location \{(\S+) (\S+)\}", line)
            if found:
                table[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if not table:
        checker.result("pin_order", False, f"no place_pin line in {path}")
        return
    width = max(x for x, _ in table.values())
    height = max(y for _, y in table.values())

    def edge_of(x, y, right, top):
        if x < 0.2:
            return "west", y
        if y < 0.2:
            return "south", x
        if y > top - 0.2:
            return "north", x
        if x > right - 0.2:
            return "east", y
        return None, None

    die = design["die"]
    placed, expected, problems = {}, {}, []
    for name, (x, y) in table.items():
        edge, position = edge_of(x, y, width + 0.1, height + 0.1)
        expected.setdefault(edge, []).append((position, name))
        pin = design["pins"].get(name)
        if not pin or not pin["boxes"]:
            problems.append(f"{name} is not placed")
            continue
        box = pin["boxes"][0]
        edge_here, position_here = edge_of((box[0] + box[2]) / 2 - die[0], (box[1] + box[3]) / 2 - die[1],
                                           die[2] - die[0], die[3] - die[1])
        if edge_here != edge:
            problems.append(f"{name} on the {edge_here} edge, not the {edge}")
            continue
        placed.setdefault(edge, []).append((position_here, name))
    for edge in sorted(expected, key=str):
        order = [name for _, name in sorted(placed.get(edge, []))]
        reference_order = [name for _, name in sorted(expected[edge])]
        if order != reference_order:
            problems.append(f"the order on the {edge} edge differs")
    checker.result("pin_order", not problems,
                   "; ".join(problems[:5]) or
                   f"{len(table)} pins on the edges and in the order of {reference[0]} (" +
                   ", ".join(f"{len(expected[edge])} {edge}" for edge in sorted(expected, key=str)) + ")")


def check_macros(checker, design, masters, sites, settings):
    die = design["die"]
    x_step = setting(settings, "macro_x_step", float)
    y_step = setting(settings, "macro_y_step", float)
    halo = setting(settings, "macro_halo", float)
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]][2][:1] == ["BLOCK"]}
    count, _ = expected_macros(settings)
    checker.result("macro_count", len(macros) == count, f"{len(macros)} macros, {count} expected")
    problems = []
    for name, component in macros.items():
        if component["placed"] is None or component["status"] not in ("FIXED", "FIRM", "COVER"):
            problems.append(f"{name} is not fixed")
            continue
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} has orientation {component['orient']}, not R0 or MY")
        box = outline(component, masters)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} lies outside the die")
        if not (on_step(box[0] - die[0], x_step) and on_step(box[1] - die[1], y_step)):
            problems.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is off the macro grid")
    names = sorted(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = macros[names[first]]
            b = macros[names[second]]
            if a["placed"] and b["placed"] and overlap(outline(a, masters), outline(b, masters)):
                problems.append(f"{names[first]} overlaps {names[second]}")
    checker.result("macro_legal", not problems, "; ".join(problems) or "inside the die, on grid, R0 or MY, no overlap")

    problems = []
    zones = []
    for name, component in macros.items():
        if component["placed"] is None:
            continue
        if component["halo"] is None or min(component["halo"]) < halo - 1e-6:
            problems.append(f"{name} has halo {component['halo']}, under {halo} um")
        box = outline(component, masters)
        zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for name, component in design["components"].items():
        if name in macros or component["placed"] is None:
            continue
        box = outline(component, masters)
        for macro, zone in zones:
            if overlap(box, zone):
                problems.append(f"{name} lies in the halo of {macro}")
                break
        if len(problems) > 10:
            break
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        height = sites[site][1]
        box = (x, y, x + count_x * step_x, y + max(count_y, 1) * height)
        for macro, zone in zones:
            if overlap(box, zone):
                problems.append(f"a row at ({x:.3f}, {y:.3f}) enters the halo of {macro}")
                break
    checker.result("macro_halo", not problems, "; ".join(problems[:10]) or f"every macro keeps {halo} um clear")
    return macros


def check_channels(checker, design, masters, settings, macros):
    width = setting(settings, "channel_width", float)
    mirrored = [outline(c, masters) for c in macros.values() if c["placed"] and c["orient"] == "FN"]
    upright = [outline(c, masters) for c in macros.values() if c["placed"] and c["orient"] == "N"]
    channels = []
    for west in mirrored:
        facing = [east for east in upright if east[0] >= west[2] and east[1] < west[3] and west[1] < east[3]]
        if not facing:
            continue
        east = min(facing, key=lambda box: box[0])
        span = (west[2], east[0])
        channels = [channel for channel in channels if channel[:2] != span] + \
            [(west[2], east[0], max(west[3], east[3]))]
    channels.sort()
    _, expected = expected_macros(settings)
    problems = [] if len(channels) == expected else \
        [f"{len(channels)} channels between facing macro columns, not {expected}"]
    shared = []
    for left, right, high in channels:
        if right - left < width - 1e-6:
            problems.append(f"channel at x {left:.2f} is {right - left:.2f} um wide, under {width}")
        if any(block["soft"] and block["box"][0] <= left + 1e-6 and block["box"][2] >= right - 1e-6
               and block["box"][3] >= high - 1e-6 for block in design["blockages"]):
            continue
        # a channel that the array shares has its region over the mouth instead
        halo = setting(settings, "macro_halo", float)
        spans = sorted((box[0], box[2]) for boxes in design["regions"].values() for box in boxes
                       if box[1] < high < box[3])
        reach = left + halo
        for start, end in spans:
            if start <= reach + 1e-6:
                reach = max(reach, end)
        if spans and reach >= right - halo - 1e-6:
            shared.append(left)
            continue
        problems.append(f"channel at x {left:.2f} has no soft blockage over its mouth")
    checker.result("channels", not problems,
                   "; ".join(problems) or f"{len(channels)} channels of at least {width} um, "
                   f"{len(channels) - len(shared)} with soft blockages over their mouths"
                   + (f" and {len(shared)} shared with the array over theirs" if shared else ""))


def check_pins(checker, design, settings):
    die = design["die"]
    span = setting(settings, "corner_pin_span", float)
    sides = {
        "west": (setting(settings, "west_ports", list), lambda box: abs(box[0] - die[0]) < 1e-3),
        "south": (setting(settings, "south_ports", list), lambda box: abs(box[1] - die[1]) < 1e-3),
        "northeast": (setting(settings, "corner_ports", list),
                      lambda box: (abs(box[3] - die[3]) < 1e-3 and box[0] >= die[2] - span)
                      or (abs(box[2] - die[2]) < 1e-3 and box[1] >= die[3] - span)),
    }
    for side, (patterns, inside) in sides.items():
        names = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in names
                 if not design["pins"][name]["boxes"] or not all(inside(box) for box in design["pins"][name]["boxes"])]
        checker.result(f"pins_{side}", names and not wrong,
                       f"{len(names)} pins, {len(wrong)} elsewhere" + (f", such as {wrong[:3]}" if wrong else ""))


def check_layers(checker, design, settings):
    low, high = setting(settings, "signal_layers").split("-")
    problems = []
    if layer_number(low) is None or layer_number(high) is None or layer_number(low) < 1 or layer_number(high) > 7:
        problems.append(f"signal layers {low}-{high} leave M1 to M7")
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL":
            for layer in pin["layers"]:
                if layer_number(layer) is None or layer_number(layer) > 7:
                    problems.append(f"pin {name} on {layer}")
        elif pin["layers"] != {"M9"}:
            problems.append(f"supply pin {name} on {sorted(pin['layers'])}, not M9 alone")
    for name, layers in design["routed_layers"].items():
        above = [layer for layer in layers if layer_number(layer) and layer_number(layer) > 7]
        if above:
            problems.append(f"net {name} routed on {above}")
    for net in ("VDD", "VSS"):
        if not {"M8", "M9"} <= design["special_layers"].get(net, set()):
            problems.append(f"{net} has no M8 and M9 mesh")
    checker.result("layers", not problems, "; ".join(problems[:10]) or f"signal on {low}-{high}, supply pins on M9, mesh on M8 and M9")


def check_scan(checker, design, settings):
    count = setting(settings, "scan_chain_count", int)
    scan_in = setting(settings, "scan_in_port")
    scan_out = setting(settings, "scan_out_port")
    synchronizer = setting(settings, "synchronizer_pattern")
    components = design["components"]
    pin_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    checker.result("scan_flops", not plain, f"{len(flops)} scan flops, {len(plain)} plain flops")

    # loads of a net, through the buffers and inverters that repair adds (clock inverters among them,
    # which repair also puts on data nets)
    def follow(net, seen):
        loads = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin.startswith(scan_out + "["):
                    loads.append(("PIN", pin))
            elif owner in flops and pin == "SI":
                loads.append((owner, pin))
            elif owner in components and re.match(r"(BUF|INV|HB|CKINV)", components[owner]["master"]) and pin == "A":
                output = pin_nets.get((owner, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    loads.extend(follow(output, seen))
        return loads

    lengths = []
    problems = []
    chained = set()
    for chain in range(count):
        port = f"{scan_in}[{chain}]"
        net = pin_nets.get(("PIN", port))
        length = 0
        last = None
        while True:
            loads = [load for load in follow(net, {net}) if load[0] != "PIN" or load[1] != port] if net else []
            flop_loads = [owner for owner, pin in loads if owner != "PIN"]
            port_loads = [pin for owner, pin in loads if owner == "PIN"]
            if len(flop_loads) == 1 and not port_loads:
                last = flop_loads[0]
                if last in chained:
                    problems.append(f"chain {chain} meets {last} twice")
                    break
                chained.add(last)
                length += 1
                net = pin_nets.get((last, "QN"))
                continue
            if port_loads == [f"{scan_out}[{chain}]"] and not flop_loads:
                break
            problems.append(f"chain {chain} breaks after {length} flops at {last or port}")
            break
        lengths.append(length)
        if last and fnmatch.fnmatchcase(last, synchronizer):
            problems.append(f"chain {chain} ends on {last}")
    missing = len(flops - chained)
    if missing:
        problems.append(f"{missing} scan flops are on no chain")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    checker.result("scan_chains", not problems and balanced and len(lengths) == count,
                   "; ".join(problems) or f"{count} chains of {min(lengths)} to {max(lengths)} flops from {scan_in} to {scan_out}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for its utilization; the placed DEF otherwise")
    parser.add_argument("--settings", required=True, action="append",
                        help="the block's setup.tcl, then any settings file of a release, in the order read")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    masters, sites = read_lefs(arguments.lef_dir)
    placed = read_def(arguments.placed)
    unknown = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if unknown:
        raise SystemExit(f"masters without a LEF: {unknown[:5]}")
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else placed
    label = "floorplan" if arguments.floorplan else "given stage"

    checker = Checker()
    check_outline(checker, placed, settings, "given stage")
    check_utilization(checker, floorplan, masters, settings, label)
    check_array(checker, floorplan, masters, settings, label)
    check_regions(checker, placed, masters, settings, "given stage")
    macros = check_macros(checker, placed, masters, sites, settings)
    check_channels(checker, placed, masters, settings, macros)
    check_pins(checker, placed, settings)
    check_pin_order(checker, placed, settings)
    check_layers(checker, placed, settings)
    check_scan(checker, placed, settings)
    if checker.failures:
        print(f"floorplan check FAILED: {' '.join(checker.failures)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
