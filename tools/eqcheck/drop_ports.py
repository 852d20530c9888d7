#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into plain wires."""
import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"none of {sorted(ports)} is a port of {source}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"{port}: {count} output declarations in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
