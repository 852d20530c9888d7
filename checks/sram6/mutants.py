#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field

BENCHES = ('locked', 'protocol', 'wrapper')
TARGETS = ('sram6-locked-runs', 'sram6-protocol', 'sram6-wrapper-test')
RESULT = re.compile(r'^(pass|FAIL|NOBUILD) (locked|protocol|wrapper)(?::(\S+))?')
SKIPPED = re.compile(r'^\s*(//|/\*|\*|$|logic\b|input\b|output\b|module\b|endmodule\b|end\b|begin\b|'
                     r'for \(|\) \(|\);|[\w\s]*\($|always_comb\b|assign \w+ = \w+;$)')

# a run that has not ended by then counts as failed
RUN_TIMEOUT = 900


@dataclass
class Mutant:
    name: str
    path: str
    line: int
    operator: str
    original: str
    mutated: str
    results: dict = field(default_factory=dict)
    verdict: str = ''
    reason: str = ''


# lines that the patch adds to the RTL, the macro models left out
def changed_lines(patch_path):
    lines = {}
    path = None
    number = 0
    with open(patch_path) as handle:
        for text in handle:
            text = text.rstrip('\n')
            if text.startswith('+++ '):
                target = text[4:].split('\t')[0]
                path = None if target == '/dev/null' else target.split('/', 1)[1]
                if path and (not path.startswith('rtl/') or path.startswith('rtl/models/')):
                    path = None
                continue
            if text.startswith('--- ') or text.startswith('diff '):
                continue
            hunk = re.match(r'^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@', text)
            if hunk:
                number = int(hunk.group(1))
                continue
            if path is None:
                continue
            if text.startswith('+'):
                lines.setdefault(path, []).append((number, text[1:]))
                number += 1
            elif text.startswith(' '):
                number += 1
    return lines


def region(text):
    # the part of a line that a mutation may touch: the right-hand side, a condition or a port's net
    port = re.match(r'^(\s*\.\w+\s*\()(.*)(\),?\s*)$', text)
    if port:
        return port.start(2), port.end(2)
    assignment = re.match(r'^\s*(assign\s+)?[\w\[\]\.:\s\*\+]+?\s(<=|=)\s', text)
    if assignment:
        return assignment.end(), len(text)
    return 0, len(text)


def sized_literal(match):
    width, base, value = int(match.group(1)), match.group(2), match.group(3)
    number = int(value.replace('_', ''), {'d': 10, 'b': 2, 'h': 16}[base])
    results = []
    for other in ((number + 1) % (1 << width), (number - 1) % (1 << width)):
        if other != number:
            results.append(f"{width}'d{other}")
    return list(dict.fromkeys(results))


def range_shift(match):
    high, low = int(match.group(1)), int(match.group(2))
    results = [f'[{high + 1}:{low + 1}]']
    if low > 0:
        results.append(f'[{high - 1}:{low - 1}]')
    return results


OPERATORS = [
    ('and to or', re.compile(r'(?<= )&(?= )'), lambda m: ['|']),
    ('or to and', re.compile(r'(?<= )\|(?= )'), lambda m: ['&']),
    ('inversion dropped', re.compile(r'~(?=[\w(])'), lambda m: ['']),
    ('equal to unequal', re.compile(r'=='), lambda m: ['!=']),
    ('unequal to equal', re.compile(r'!='), lambda m: ['==']),
    ('less to less or equal', re.compile(r'(?<= )<(?= )'), lambda m: ['<=']),
    ('constant', re.compile(r"(\d+)'([dbh])([0-9a-fA-F_]+)"), sized_literal),
    ('bit range', re.compile(r'\[(\d+):(\d+)\]'), range_shift),
    ('bit index', re.compile(r'(?<=\w)\[([01])\]'), lambda m: [f'[{1 - int(m.group(1))}]']),
    ('lane offset', re.compile(r'(?<=[\w\)]) \+: '), lambda m: [' + 1 +: ']),
    ('branches swapped', re.compile(r'\? (\w+) : (\w+)'), lambda m: [f'? {m.group(2)} : {m.group(1)}']),
    ('clock ungated', re.compile(r'(?<=posedge )\w+_clk\b'), lambda m: ['clk']),
    ('bank inverted', re.compile(r'(?<![\w~])(write_bank|read_bank|next_read_bank)\b(?! <=)'), lambda m: [f'~{m.group(1)}']),
]

STUCK_PORTS = ('scan_en', 'test_enable', 'enable', 'chip_enable', 'write_enable')


def mutations(text):
    start, end = region(text)
    found = []
    for operator, pattern, replace in OPERATORS:
        for match in pattern.finditer(text, start, end):
            for replacement in replace(match):
                found.append((operator, text[:match.start()] + replacement + text[match.end():]))
    port = re.match(r'^(\s*\.(\w+)\s*\()(.*)(\),?\s*)$', text)
    if port and port.group(2) in STUCK_PORTS:
        for value in ("1'b0", "1'b1"):
            found.append((f'{port.group(2)} stuck at {value[-1]}', port.group(1) + value + port.group(4)))
    unique = []
    for operator, mutated in found:
        if mutated != text and mutated not in [other for _, other in unique]:
            unique.append((operator, mutated))
    return unique


def build_mutants(source, patch_path):
    mutants = []
    for path, lines in sorted(changed_lines(patch_path).items()):
        with open(os.path.join(source, path)) as handle:
            current = handle.read().split('\n')
        for number, text in lines:
            if current[number - 1] != text:
                raise SystemExit(f'{path}:{number} differs from the patch, so the copy is not the patched source')
            if SKIPPED.match(text):
                continue
            for operator, mutated in mutations(text):
                name = f'M{len(mutants) + 1:03d}'
                mutants.append(Mutant(name, path, number, operator, text.strip(), mutated.strip()))
    return mutants


def copy_source(source, folder, mutant=None):
    target = os.path.join(folder, 'src')
    shutil.rmtree(folder, ignore_errors=True)
    for part in ('rtl', 'tb'):
        shutil.copytree(os.path.join(source, part), os.path.join(target, part))
    if mutant:
        path = os.path.join(target, mutant.path)
        with open(path) as handle:
            lines = handle.read().split('\n')
        indent = lines[mutant.line - 1][:len(lines[mutant.line - 1]) - len(lines[mutant.line - 1].lstrip())]
        if lines[mutant.line - 1].strip() != mutant.original:
            raise SystemExit(f'{mutant.name}: line {mutant.line} of {mutant.path} is not the expected text')
        lines[mutant.line - 1] = indent + mutant.mutated
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines))
    return target


def run_benches(folder, source):
    results = {bench: {'pass': 0, 'FAIL': 0, 'NOBUILD': 0, 'first': ''} for bench in BENCHES}
    log = os.path.join(folder, 'make.log')
    command = ['make', '--no-print-directory', '-k', *TARGETS, f'SRAM6_TEST_SRC={source}', 'SRAM6_TEST_DEPENDS=',
               f'SRAM6_CHECKS_DIR={folder}', 'THREADS=1']
    with open(log, 'w') as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        try:
            process.wait(timeout=RUN_TIMEOUT)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            timed_out = True
    with open(log) as handle:
        for text in handle:
            match = RESULT.match(text)
            if match:
                status, bench = match.group(1), match.group(2)
                results[bench][status] += 1
                if status != 'pass' and not results[bench]['first']:
                    results[bench]['first'] = text.strip()
    return results, timed_out


def first_error(folder):
    for bench in ('locked', 'protocol', 'wrapper'):
        path = os.path.join(folder, bench)
        if not os.path.isdir(path):
            continue
        for name in sorted(os.listdir(path)):
            if name.endswith('.log'):
                with open(os.path.join(path, name)) as handle:
                    text = handle.read().strip().split('\n')
                if text and text[0]:
                    return f'{bench}/{name}: {text[0][:200]}'
    return 'no log'


def judge(mutant, folder, results, timed_out):
    mutant.results = results
    ran = {bench: results[bench]['pass'] + results[bench]['FAIL'] for bench in BENCHES}
    if any(results[bench]['NOBUILD'] for bench in BENCHES):
        mutant.verdict = 'invalid'
        mutant.reason = 'did not build: ' + first_error(folder)
    elif timed_out:
        mutant.verdict = 'caught'
        mutant.reason = f'runs did not end within {RUN_TIMEOUT} s'
    elif min(ran.values()) == 0:
        mutant.verdict = 'invalid'
        mutant.reason = 'a bench reported no run'
    elif results['locked']['FAIL']:
        mutant.verdict = 'caught'
        mutant.reason = 'locked bench: ' + results['locked']['first']
    elif results['protocol']['FAIL'] or results['wrapper']['FAIL']:
        mutant.verdict = 'caught'
        first = results['protocol']['first'] or results['wrapper']['first']
        mutant.reason = 'own tests only: ' + first
    else:
        mutant.verdict = 'survived'
        mutant.reason = 'every run passed'


# the logs stay, the simulator's caches and the copy go unless asked for
def drop_build(folder, copy, keep):
    if keep:
        return
    for bench in BENCHES:
        shutil.rmtree(os.path.join(folder, bench, 'cache'), ignore_errors=True)
    shutil.rmtree(copy, ignore_errors=True)


def evaluate(mutant, source, out, keep):
    folder = os.path.abspath(os.path.join(out, mutant.name))
    copy = copy_source(source, folder, mutant)
    results, timed_out = run_benches(folder, copy)
    judge(mutant, folder, results, timed_out)
    drop_build(folder, copy, keep)
    print(f'{mutant.name} {mutant.verdict:8} {mutant.path}:{mutant.line} {mutant.operator}: {mutant.reason[:120]}',
          flush=True)
    return mutant


def caught_by(mutant, bench):
    result = mutant.results.get(bench, {})
    return f"{result.get('FAIL', 0)}/{result.get('pass', 0) + result.get('FAIL', 0)}"


# no mutation: every run passes; known faults: each of the own benches must catch its own
# (bench, run that must fail, file, line, which of its equal lines, mutated line, description)
KNOWN_FAULTS = [
    ('wrapper', 'wrapper', 'rtl/sram_256x256.sv', 'read_issued_q <= chip_enable & ~write_enable;', 0,
     'read_issued_q <= chip_enable & write_enable;', 'the read register loads after writes'),
    ('protocol', 'protocol:test=smoke,then=output_block', 'rtl/strip_sequencer.sv',
     "assign read_request = next_feeding & ~next_first & (next_count[1:0] == 2'd0) & (next_count < next_hap_length);", 0,
     "assign read_request = next_feeding & (next_count[1:0] == 2'd0) & (next_count < next_hap_length);",
     'the first strip of a pair reads the bank'),
    ('protocol', 'protocol:test=smoke,then=output_block', 'rtl/strip_sequencer.sv', '.enable      (write_request),', 0,
     ".enable      (1'b1),", 'the write word loads every cycle'),
    ('protocol', 'protocol:scan', 'rtl/strip_sequencer.sv', '.test_enable (scan_en),', -1,
     ".test_enable (1'b0),", 'the write word gate ignores scan_en'),
]


def failed_runs(folder):
    with open(os.path.join(folder, 'make.log')) as handle:
        return [match.group(0) for match in map(RESULT.match, handle) if match and match.group(1) == 'FAIL']


def self_test(source, out, keep):
    baseline = Mutant('baseline', '', 0, 'none', '', '')
    folder = os.path.abspath(os.path.join(out, 'baseline'))
    copy = copy_source(source, folder)
    results, timed_out = run_benches(folder, copy)
    judge(baseline, folder, results, timed_out)
    drop_build(folder, copy, keep)
    counts = {bench: results[bench]['pass'] for bench in BENCHES}
    print(f'self-test: no mutation, runs passed: {counts}')
    if baseline.verdict != 'survived':
        print(f'self-test FAIL: the unmutated copy did not pass every run ({baseline.reason})')
        return False
    passed = True
    for index, (bench, run, path, original, occurrence, mutated, description) in enumerate(KNOWN_FAULTS):
        with open(os.path.join(source, path)) as handle:
            lines = handle.read().split('\n')
        numbers = [number + 1 for number, text in enumerate(lines) if text.strip() == original]
        if not numbers or (occurrence == 0 and len(numbers) != 1):
            print(f'self-test FAIL: the known fault "{description}" cannot be placed in {path}')
            passed = False
            continue
        fault = Mutant(f'known_{index + 1}', path, numbers[occurrence], 'known fault', original, mutated)
        evaluate(fault, source, out, keep)
        failed = failed_runs(os.path.join(out, fault.name))
        if fault.verdict != 'caught' or f'FAIL {run}' not in failed:
            print(f'self-test FAIL: {description} went unseen by the {run} run ({fault.reason})')
            passed = False
        else:
            print(f'self-test: {description} caught by the {run} run')
    return passed


def main():
    parser = argparse.ArgumentParser(description='Mutants of the new boundary bank code, caught or survived.')
    parser.add_argument('--source', required=True, help='the patched copy')
    parser.add_argument('--patch', required=True, help='the RTL patch that names the new lines')
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--only', nargs='*', help='mutant names to run')
    parser.add_argument('--list', action='store_true', help='list the mutants and stop')
    parser.add_argument('--keep', action='store_true', help='keep every copy and cache')
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, 4))
    mutants = build_mutants(args.source, args.patch)
    if args.list:
        for mutant in mutants:
            print(f'{mutant.name} {mutant.path}:{mutant.line} {mutant.operator}: {mutant.mutated}')
        return 0
    if not mutants:
        print('no mutant could be made from the patch')
        return 1
    os.makedirs(args.out, exist_ok=True)

    if not self_test(args.source, args.out, args.keep):
        return 1
    if args.only:
        mutants = [mutant for mutant in mutants if mutant.name in args.only]

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        done = list(pool.map(lambda mutant: evaluate(mutant, args.source, args.out, args.keep), mutants))

    table = os.path.join(args.out, 'mutants.csv')
    with open(table, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['mutant', 'file', 'line', 'operator', 'original', 'mutated', 'locked_failed',
                         'protocol_failed', 'wrapper_failed', 'verdict', 'reason'])
        for mutant in done:
            writer.writerow([mutant.name, mutant.path, mutant.line, mutant.operator, mutant.original, mutant.mutated,
                             caught_by(mutant, 'locked'), caught_by(mutant, 'protocol'), caught_by(mutant, 'wrapper'),
                             mutant.verdict, mutant.reason])

    caught_locked = [m for m in done if m.verdict == 'caught' and not m.reason.startswith('own tests')]
    caught_own = [m for m in done if m.verdict == 'caught' and m.reason.startswith('own tests')]
    survived = [m for m in done if m.verdict == 'survived']
    invalid = [m for m in done if m.verdict == 'invalid']
    lines = [f'{len(done)} mutants of the new code: {len(caught_locked)} caught by the locked bench, '
             f'{len(caught_own)} caught by the own tests only, {len(survived)} survived, {len(invalid)} invalid',
             '']
    for title, group in (('Survived', survived), ('Invalid, excluded', invalid), ('Caught by the own tests only', caught_own)):
        if group:
            lines.append(title)
            for mutant in group:
                lines.append(f'  {mutant.name} {mutant.path}:{mutant.line} ({mutant.operator})')
                lines.append(f'    {mutant.original}')
                lines.append(f'    {mutant.mutated}')
                lines.append(f'    {mutant.reason}')
            lines.append('')
    report = os.path.join(args.out, 'report.txt')
    with open(report, 'w') as handle:
        handle.write('\n'.join(lines))
    print('\n'.join(lines))
    print(f'table {table}, report {report}')
    print(f'sram6 mutants: {len(caught_locked) + len(caught_own)} caught, {len(survived)} survived, {len(invalid)} invalid')
    return 1 if survived or invalid else 0


if __name__ == '__main__':
    sys.exit(main())
