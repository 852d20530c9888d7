#!/usr/bin/env python3
"""Compares the flow's endpoint slack with the sign-off command's on its worst endpoints."""

import argparse
import sys


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line.startswith("endpoint slack:"):
                verdict = line
                continue
            fields = line.split(" ")
            if len(fields) != 4 or fields[0] not in slacks:
                raise SystemExit(f"{path}: unparsed line: {line}")
            slacks[fields[0]][fields[2]] = (float(fields[1]), fields[3])
    if verdict != "endpoint slack: written":
        raise SystemExit(f"{path}: no verdict line, or the dump failed")
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in slacks:
                raise SystemExit(f"{path}: unparsed slack row: {line.strip()}")
            endpoint, slack = fields[5], float(fields[4]) * 1000.0
            previous = slacks[fields[1]].get(endpoint)
            if previous is None or slack < previous[0]:
                slacks[fields[1]][endpoint] = (slack, fields[6])
    if not slacks["max"] or not slacks["min"]:
        raise SystemExit(f"{path}: no slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, nargs=3,
                        metavar=("NAME", "FLOW_DUMP", "SIGNOFF_TSV"),
                        help="a corner's flow dump and the sign-off table of the same corner")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--label", default="flow")
    parser.add_argument("--setup-corner", action="append", default=[],
                        help="corners whose setup is compared; hold is compared at every corner")
    arguments = parser.parse_args()

    rows = []
    failures = []
    for name, flow_path, signoff_path in arguments.corner:
        flow = read_flow(flow_path)
        signoff = read_signoff(signoff_path)
        for delay, check in (("max", "setup"), ("min", "hold")):
            if check == "setup" and name not in arguments.setup_corner:
                continue
            worst = sorted(signoff[delay].items(), key=lambda item: item[1][0])[:arguments.count]
            for endpoint, (reference, startpoint) in worst:
                if endpoint not in flow[delay]:
                    failures.append(f"{name} {check} {endpoint}: not timed by the flow")
                    rows.append((name, check, endpoint, reference, None, None))
                    continue
                value = flow[delay][endpoint][0]
                difference = value - reference
                if abs(difference) > arguments.tolerance:
                    failures.append(f"{name} {check} {endpoint}: {difference:+.1f} ps")
                rows.append((name, check, endpoint, reference, value, difference))

    print(f"{'corner':6} {'check':5} {'sign-off':>9} {arguments.label:>9} {'diff':>7}  endpoint")
    for name, check, endpoint, reference, value, difference in rows:
        shown = "missing" if value is None else f"{value:9.1f}"
        delta = "" if difference is None else f"{difference:+7.1f}"
        print(f"{name:6} {check:5} {reference:9.1f} {shown:>9} {delta:>7}  {endpoint}")
    largest = max((abs(row[5]) for row in rows if row[5] is not None), default=0.0)
    print(f"largest difference {largest:.1f} ps over {len(rows)} paths, tolerance {arguments.tolerance:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("correlation: pass" if not failures else "correlation: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
