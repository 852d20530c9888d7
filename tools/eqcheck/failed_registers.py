#!/usr/bin/env python3
"""Lists the registers whose next state a failed comparison found different."""
import json
import re
import sys


def main():
    report_path, list_path = sys.argv[1:3]
    with open(report_path) as handle:
        report = json.load(handle)
    diagnosis = report.get('diagnosis') or {}
    names = set()
    for point in diagnosis.get('failing', []):
        match = re.match(r'^(.*):data$', point.get('candidate', ''))
        if match:
            names.add(match.group(1))
    with open(list_path, 'w') as handle:
        handle.write(f'# {report.get("why", "")}\n')
        for name in sorted(names):
            handle.write(f'changed {name}\n')
    print(f'compare: {len(names)} registers differ, {diagnosis.get("failing_found", 0)} points in all')
    if not names:
        print('compare: the difference names no register input')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
