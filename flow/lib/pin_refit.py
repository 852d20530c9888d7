#!/usr/bin/env python3
"""Fits a table of place_pin commands to a smaller outline, keeping each edge's pins in their order.

The table is one that flow/lib/pin_table.py wrote from a layout. A pin on the west edge keeps its height,
a pin on the north edge keeps its distance from the east edge and moves to the new north edge, and the
pins of the south edge are spread in their order over --south-from to --south-to, on the vertical
pin layer's tracks and at least --spacing apart, so that none lies under a macro column. The result is
written as a table of the same form, which says what it was made from.
"""

import argparse
import re
import sys

LINE = re.compile(r"^place_pin -pin_name \{(?P<name>[^}]+)\} -layer (?P<layer>\S+) "
                  r"-location \{(?P<x>\S+) (?P<y>\S+)\} -pin_size \{(?P<w>\S+) (?P<h>\S+)\}$")
EDGE_REACH = 0.2


def read_table(path):
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: not a place_pin line: {line}")
            pin = match.groupdict()
            for key in ("x", "y", "w", "h"):
                pin[key] = float(pin[key])
            pins.append(pin)
    if not pins:
        raise SystemExit(f"{path}: no pin")
    return pins


def edge_of(pin, width, height):
    if pin["x"] < EDGE_REACH:
        return "west"
    if pin["x"] > width - EDGE_REACH:
        return "east"
    if pin["y"] < EDGE_REACH:
        return "south"
    if pin["y"] > height - EDGE_REACH:
        return "north"
    raise SystemExit(f"{pin['name']} at ({pin['x']}, {pin['y']}) lies on no edge of {width} x {height}")


def on_track(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the table to fit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="what the table was made from, for the first line")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the outline the table was made on")
    parser.add_argument("--new-outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--south-from", type=float, required=True)
    parser.add_argument("--south-to", type=float, required=True, help="west of the first macro column's halo")
    parser.add_argument("--track-pitch", type=float, default=0.048, help="the vertical pin layer's track pitch")
    parser.add_argument("--track-offset", type=float, default=0.012)
    parser.add_argument("--spacing", type=float, default=0.096, help="least distance between south pins")
    arguments = parser.parse_args()

    width, height = arguments.outline
    new_width, new_height = arguments.new_outline
    pins = read_table(arguments.table)
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin in pins:
        edges[edge_of(pin, width, height)].append(pin)
    if edges["east"]:
        raise SystemExit("pins on the east edge: " + ", ".join(p["name"] for p in edges["east"]))

    placed = {}
    for pin in edges["west"]:
        if pin["y"] > new_height - EDGE_REACH:
            raise SystemExit(f"{pin['name']} at height {pin['y']} lies above the new outline")
        placed[pin["name"]] = (pin["x"], pin["y"])
    for pin in edges["north"]:
        x = round(pin["x"] - (width - new_width), 6)
        if x < EDGE_REACH:
            raise SystemExit(f"{pin['name']} falls off the west end of the new north edge")
        placed[pin["name"]] = (x, round(pin["y"] - (height - new_height), 6))

    south = sorted(edges["south"], key=lambda p: p["x"])
    if south:
        low, high = south[0]["x"], south[-1]["x"]
        span = high - low
        target = arguments.south_to - arguments.south_from
        last = None
        for pin in south:
            share = (pin["x"] - low) / span if span > 0 else 0.0
            x = on_track(arguments.south_from + share * target, arguments.track_pitch, arguments.track_offset)
            if last is not None and x < last + arguments.spacing - 1e-9:
                x = on_track(last + arguments.spacing, arguments.track_pitch, arguments.track_offset)
            if x > arguments.south_to + 1e-9:
                raise SystemExit(f"{pin['name']} at {x:.3f} passes --south-to {arguments.south_to}")
            placed[pin["name"]] = (round(x, 6), pin["y"])
            last = x

    # each edge keeps its order
    for edge, key in (("west", "y"), ("north", "x"), ("south", "x")):
        before = [p["name"] for p in sorted(edges[edge], key=lambda p: p[key])]
        index = 0 if key == "x" else 1
        after = sorted(before, key=lambda name: placed[name][index])
        if before != after:
            raise SystemExit(f"the order of the {edge} edge changed")

    lines = [f"# generated by flow/lib/pin_refit.py from {arguments.source}, fitted to "
             f"{new_width:g} x {new_height:g} um; regenerate, don't edit"]
    for pin in pins:
        x, y = placed[pin["name"]]
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{x:g} {y:g}}} -pin_size {{{pin['w']:g} {pin['h']:g}}}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(pins)} pins written to {arguments.out}: " +
          ", ".join(f"{len(edges[e])} {e}" for e in ("west", "south", "north")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
