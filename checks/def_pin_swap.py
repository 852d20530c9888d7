#!/usr/bin/env python3
"""Writes a copy of a DEF with the places of two pins exchanged, a bad input for the checks of pin order."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()
    places = {}
    for name in (arguments.first, arguments.second):
        entry = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?;", text, re.M | re.S)
        place = re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", entry.group(0)) if entry else None
        if not place:
            raise SystemExit(f"{arguments.def_file}: no placed pin {name}")
        places[name] = (entry.start() + place.start(), entry.start() + place.end(), place.group(0))
    (a_start, a_end, a_text), (b_start, b_end, b_text) = places[arguments.first], places[arguments.second]
    if a_text == b_text:
        raise SystemExit(f"{arguments.first} and {arguments.second} share a place")
    if a_start > b_start:
        (a_start, a_end, a_text), (b_start, b_end, b_text) = (b_start, b_end, b_text), (a_start, a_end, a_text)
    text = text[:a_start] + b_text + text[a_end:b_start] + a_text + text[b_end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.first} and {arguments.second} exchanged in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
