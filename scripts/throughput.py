#!/usr/bin/env python3
"""Window cycles of the design-density case sets, measured on the RTL bench."""
import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

PERIOD_NS = '1.25'
BOUND = 2500
ROUND_LIMIT = 96                       # CTRL.MAX_ROUNDS after reset
CYCLE_LIMIT = 400000
SELECT = 16
DEFAULT_SLOWEST = 'tests/cases/throughput/slowest.hex'
MAX_OTHER_FAILURES = 3                 # runs of one chunk that fail for another reason before it stops

WINDOW = re.compile(r'WINDOW (\d+) cycles (\d+) rounds (\d+) exit (resolved|stuck|limit)')
TIMEOUT = re.compile(r'WINDOW (\d+) timeout (\d+)')
HELD = re.compile(r'\[.*\] window \d+ \(set index (\d+)\): a last record beat was held (\d+) cycles '
                  r'for the figures of the window before')
FIGURE = re.compile(r'FIGURE window_cycles (\d+)')
TIMEOUT_FAIL = re.compile(r'BENCH FAIL replay at .*: window \d+ \(set index \d+\) not drained \d+ cycles '
                          r'after its first record beat')
CLOSING_FAIL = re.compile(r'BENCH FAIL \w+: \d+ mismatches')
REFERENCE = re.compile(r'// Reference model: (\d+) rounds, exit (resolved|stuck|round limit)\.')
HEX_WORD = re.compile(r'[0-9a-fA-F]{16}')
LEAD = 1 << 63                      # header bit of a window that is played but not counted
CSV_FIELDS = ['set', 'index', 'cycles', 'rounds', 'exit', 'timed_out']


# Status 2 means that the check could not run, and 1 that it ran and found a miss.
def give_up(reason):
    print('THROUGHPUT FAIL: %s' % reason)
    sys.exit(2)


# CASE FILES
class CaseSet:
    """A case file: word 0 the number of windows, then each window's header and records."""

    def __init__(self, name, path, unique=True):
        self.name = name
        self.path = path
        with open(path, 'rb') as handle:
            data = handle.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        words = []
        for number, line in enumerate(data.decode('ascii', errors='replace').splitlines(), 1):
            text = line.strip()
            if not text or text.startswith('//'):
                continue
            if not HEX_WORD.fullmatch(text):
                raise ValueError('%s:%d: not a 16-digit hex word: %r' % (path, number, text[:40]))
            words.append(int(text, 16))
        if not words:
            raise ValueError('%s: no words' % path)
        if len(words) > 2 ** 20:
            raise ValueError('%s: %d words, more than the bench reads' % (path, len(words)))
        count = words[0]
        self.windows = []                 # (index, words of the window, header first)
        position = 1
        for window in range(count):
            if position >= len(words):
                raise ValueError('%s: ends before window %d of %d' % (path, window, count))
            header = words[position]
            records = ((header >> 16) & 0xFFFF) + (header & 0xFFFF)
            if (header >> 16) & 0xFFFF > 4096 or header & 0xFFFF > 4096:
                raise ValueError('%s: window %d has %d left and %d right records'
                                 % (path, window, (header >> 16) & 0xFFFF, header & 0xFFFF))
            if position + 1 + records > len(words):
                raise ValueError('%s: ends inside window %d of %d' % (path, window, count))
            self.windows.append((header >> 32, words[position:position + 1 + records]))
            position += 1 + records
        if position != len(words):
            raise ValueError('%s: %d words after its %d windows' % (path, len(words) - position, count))
        indices = [index for index, _ in self.windows]
        if unique and len(set(indices)) != len(indices):
            raise ValueError('%s: a window index appears twice in the set' % path)
        self.position = {index: position for position, (index, _) in enumerate(self.windows)}


def parse_sets(specs):
    sets = []
    for spec in specs:
        name, _, path = spec.partition('=')
        if not name or not path or not re.fullmatch(r'[A-Za-z0-9_]+', name):
            give_up('set %r is not NAME=FILE' % spec)
        if not os.path.isfile(path):
            give_up('no set file %s' % path)
        try:
            sets.append(CaseSet(name, path))
        except ValueError as error:
            give_up(str(error))
    if len({case_set.name for case_set in sets}) != len(sets):
        give_up('two sets share a name')
    return sets


# BENCH RUNS
# The verdict is the last line that is not part of the simulator's closing report.
def bench_verdict(lines):
    lines = [line for line in lines if line and not line.startswith('- ')]
    return lines[-1] if lines else ''


def run_binary(binary, log, plusargs):
    with open(log, 'w') as handle:
        status = subprocess.call([binary] + plusargs + ['+period_ns=' + PERIOD_NS],
                                 stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors='replace') as handle:
        lines = [line.rstrip('\n') for line in handle]
    return status, lines


class Chunk:
    def __init__(self, case_set, first, end):
        self.set = case_set
        self.first = first
        self.end = end
        self.results = {}                 # position: (cycles, rounds, exit, timed out)
        self.held = {}                    # position: cycles a last beat was held
        self.problems = []                # (kind, text)
        self.runs = []                    # (log, windows, seconds, verdict)


# Windows drain in the order they were loaded, so the k-th WINDOW line of a run belongs to the k-th window
# from its first. A window's cycles depend on the state that the window before it leaves in the unit, so a
# chunk starts with the last window of the chunk before as a lead whose result is not taken, and every window is
# measured after the one before it in its set, as in one run of the whole set. After a timeout the next run
# starts from reset with the following window, as a run of the whole set would have to.
def play_chunk(binary, work, chunk, cycle_limit):
    case_set = chunk.set
    position = chunk.first
    lead = chunk.first > 0
    other_failures = 0
    while position < chunk.end and other_failures < MAX_OTHER_FAILURES:
        first = position - 1 if lead else position
        log = os.path.join(work, '%s_%04d%s.log' % (case_set.name, position, '_lead' if lead else ''))
        start = time.monotonic()
        status, lines = run_binary(binary, log, ['+test=replay', '+seed=1', '+cases=' + case_set.path,
                                                 '+first=%d' % first, '+count=%d' % (chunk.end - first),
                                                 '+cycle_limit=%d' % cycle_limit])
        seconds = time.monotonic() - start
        verdict = bench_verdict(lines)
        next_position = first
        timed_out = None
        unparsed = False
        lead_timed_out = False
        lead_failed = False
        fails = []
        for line in lines:
            # A window's figures and corrections are judged before its WINDOW line, so a failure printed while
            # the lead is due is the lead's, and the chunk that measures the lead reports it.
            if line.startswith('BENCH FAIL') and not CLOSING_FAIL.fullmatch(line):
                if next_position >= position:
                    fails.append(line)
                else:
                    lead_failed = True
                continue
            held = HELD.fullmatch(line)
            if held:
                index = int(held.group(1))
                if index in case_set.position:
                    chunk.held[case_set.position[index]] = int(held.group(2))
                continue
            if not line.startswith('WINDOW'):
                continue
            window = WINDOW.fullmatch(line)
            timeout = TIMEOUT.fullmatch(line)
            if not window and not timeout:
                # The line stands for the window that was due, which is left without a result.
                chunk.problems.append(('unparsed', '%s: %r' % (log, line)))
                unparsed = True
                next_position += 1
                continue
            index = int((window or timeout).group(1))
            expected = case_set.windows[next_position][0] if next_position < chunk.end else None
            if timed_out is not None or index != expected:
                chunk.problems.append(('unparsed', '%s: %r where window %s of set %s was due'
                                       % (log, line, expected, case_set.name)))
                unparsed = True
                continue
            if next_position < position:
                lead_timed_out = timeout is not None
            elif window:
                chunk.results[next_position] = (int(window.group(2)), int(window.group(3)), window.group(4), False)
            else:
                chunk.results[next_position] = (int(timeout.group(2)), None, 'timeout', True)
            if timeout:
                timed_out = next_position
            next_position += 1
        fails = [line for line in fails if not (timed_out is not None and TIMEOUT_FAIL.fullmatch(line))]
        reported = max(0, next_position - position)
        chunk.runs.append((log, reported, seconds, verdict))
        print('run %-6s windows %4d to %4d%s: %4d reported%s, %7.1f s  %s'
              % (case_set.name, position, chunk.end - 1, ' after %d' % first if lead else '', reported,
                 ', a timeout' if timed_out is not None else '', seconds, verdict), flush=True)
        lead = False

        clean = timed_out is not None or (verdict == 'BENCH PASS' and status == 0) or (lead_failed and status == 0)
        if fails or not clean or (timed_out is None and next_position < chunk.end and not unparsed):
            reason = '; '.join(fails[:4]) or 'exit status %d, last line %r' % (status, verdict)
            chunk.problems.append(('run', '%s: %s' % (log, reason)))
        if lead_timed_out:
            continue
        if timed_out is not None:
            position = timed_out + 1
        elif next_position < chunk.end:
            # The first window without a result is taken as the cause, and the chunk goes on after it.
            other_failures += 1
            position = max(next_position, position) + 1
        else:
            position = chunk.end
    return chunk


def run_workload(binary, work, seed, slowest):
    log = os.path.join(work, 'workload.log')
    plusargs = ['+test=workload', '+seed=%s' % seed]
    if os.path.normpath(slowest) != os.path.normpath(DEFAULT_SLOWEST):
        plusargs.append('+cases=' + slowest)
    start = time.monotonic()
    status, lines = run_binary(binary, log, plusargs)
    verdict = bench_verdict(lines)
    print('run workload seed %s: %.1f s  %s' % (seed, time.monotonic() - start, verdict), flush=True)
    figures = [int(match.group(1)) for match in map(FIGURE.fullmatch, lines) if match]
    windows = [int(match.group(2)) for match in map(WINDOW.fullmatch, lines) if match]
    if status != 0 or verdict != 'BENCH PASS' or len(figures) != 1:
        fails = [line for line in lines if line.startswith('BENCH FAIL')][:4]
        return None, windows, '%s: exit status %d, %s' % (log, status, '; '.join(fails) or 'last line %r' % verdict)
    return figures[0], windows, None


def workload_seed(design):
    with open(design) as handle:
        plusargs = json.load(handle)['bench']['plusargs']
    for line in plusargs:
        match = re.fullmatch(r'\+test=workload \+seed=(\d+)', line.strip())
        if match:
            return match.group(1)
    give_up('no workload run in %s' % design)


# SELECTION
def slowest_of(rows, count):
    return sorted(rows, key=lambda row: (-row['cycles'], row['set'], row['index']))[:count]


def slowest_text(sets, rows, count, command):
    by_name = {case_set.name: case_set for case_set in sets}
    chosen = slowest_of(rows, count)
    names = [case_set.name for case_set in sets]
    of_sets = ('the set %s' % names[0] if len(names) == 1 else
               'the sets %s and %s together' % (', '.join(names[:-1]), names[-1]))
    lines = ['// The %d slowest windows of %s, slowest first (ties by set name, then index),' % (len(chosen), of_sets),
             '// as measured on the RTL bench by the throughput check. Generated by %s.' % command,
             '// Sets: %s.' % ', '.join('%s %s (sha256 %s)' % (case_set.name, case_set.path, case_set.sha256[:16])
                                        for case_set in sets),
             '// Each header keeps the window\'s index in its own set. A window that follows another in its set comes',
             '// after that one, marked as a lead by bit 63 of its header, so that it meets the unit in the state',
             '// that its set left. The bench plays a lead without counting it.']
    for rank, row in enumerate(chosen, 1):
        lines.append('// window %d: set %s index %d, %d cycles, %s' % (
            rank, row['set'], row['index'], row['cycles'],
            'timed out' if row['timed_out'] else '%d rounds, %s' % (row['rounds'], row['exit'])))
    words = []
    for row in chosen:
        case_set = by_name[row['set']]
        position = case_set.position[row['index']]
        if position > 0:
            lead = list(case_set.windows[position - 1][1])
            lead[0] |= LEAD
            words += lead
        words += case_set.windows[position][1]
    leads = sum(1 for row in chosen if by_name[row['set']].position[row['index']] > 0)
    lines.append('%016x' % (len(chosen) + leads))
    lines += ['%016x' % word for word in words]
    return '\n'.join(lines) + '\n', chosen


NAMED = re.compile(r'// window \d+: set (\w+) index (\d+)\b.*')


def named_order(path):
    with open(path, errors='replace') as handle:
        named = [match.groups() for match in map(NAMED.fullmatch, (line.strip() for line in handle)) if match]
    return [(name, int(index)) for name, index in named]


# The file must name the measurement's slowest windows, and hold each of them word for word.
def compare_slowest(path, sets, rows, count):
    if not os.path.isfile(path):
        return ['%s does not exist' % path]
    by_name = {case_set.name: case_set for case_set in sets}
    named = named_order(path)
    try:
        held = CaseSet('slowest', path, unique=False)
    except ValueError as error:
        return [str(error)]
    problems = []
    expected = [(row['set'], row['index']) for row in slowest_of(rows, count)]
    for window in sorted(set(expected) - set(named)):
        problems.append('%s does not name set %s index %d, one of the %d slowest' % (path, window[0], window[1], count))
    for window in sorted(set(named) - set(expected)):
        problems.append('%s names set %s index %d, not one of the %d slowest' % (path, window[0], window[1], count))
    counted = [(position, window) for position, window in enumerate(held.windows) if not window[0] & LEAD >> 32]
    if len(named) != len(counted):
        problems.append('%s names %d windows and holds %d' % (path, len(named), len(counted)))
        return problems
    for (name, index), (position, (held_index, words)) in zip(named, counted):
        case_set = by_name.get(name)
        if case_set is None or index not in case_set.position:
            continue
        if words != case_set.windows[case_set.position[index]][1]:
            problems.append('%s: the window named set %s index %d differs from that window of the set'
                            % (path, name, index))
        own = case_set.position[index]
        before = held.windows[position - 1] if position > 0 else None
        if own > 0:
            expected = list(case_set.windows[own - 1][1])
            expected[0] |= LEAD
            if before is None or not before[0] & LEAD >> 32 or before[1] != expected:
                problems.append('%s: set %s index %d is not led by its predecessor in the set' % (path, name, index))
    leads = len(held.windows) - len(counted)
    expected_leads = sum(1 for name, index in named if by_name.get(name) and by_name[name].position.get(index))
    if leads != expected_leads:
        problems.append('%s holds %d lead windows, not %d' % (path, leads, expected_leads))
    return problems


# RESULTS
def read_rows(path):
    rows = []
    with open(path, newline='') as handle:
        for row in csv.DictReader(handle):
            rows.append({'set': row['set'], 'index': int(row['index']), 'cycles': int(row['cycles']),
                         'rounds': int(row['rounds']) if row['rounds'] else None, 'exit': row['exit'],
                         'timed_out': row['timed_out'] == '1'})
    return rows


def write_rows(path, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS, lineterminator='\n')
        writer.writeheader()
        for row in rows:
            writer.writerow({'set': row['set'], 'index': row['index'], 'cycles': row['cycles'],
                             'rounds': '' if row['rounds'] is None else row['rounds'], 'exit': row['exit'],
                             'timed_out': 1 if row['timed_out'] else 0})


def summary_lines(sets, rows, held, missing, bound):
    lines = ['%-8s %8s %8s %9s %10s %6s %9s %9s %7s %7s  %s' % (
        'set', 'windows', 'measured', 'worst', 'mean', 'over', 'timeouts', 'not res.', 'stuck', 'limit',
        'last beats held (most cycles)')]
    for case_set in sets + [None]:
        mine = [row for row in rows if case_set is None or row['set'] == case_set.name]
        name = case_set.name if case_set else 'all'
        windows = sum(len(s.windows) for s in sets) if case_set is None else len(case_set.windows)
        holds = [cycles for (set_name, _), cycles in held.items() if case_set is None or set_name == case_set.name]
        cycles = [row['cycles'] for row in mine]
        lines.append('%-8s %8d %8d %9s %10s %6d %9d %9d %7d %7d  %d (%d)' % (
            name, windows, len(mine), max(cycles) if cycles else '-',
            '%.1f' % (sum(cycles) / len(cycles)) if cycles else '-',
            sum(1 for value in cycles if value > bound), sum(1 for row in mine if row['timed_out']),
            sum(1 for row in mine if row['exit'] != 'resolved'), sum(1 for row in mine if row['exit'] == 'stuck'),
            sum(1 for row in mine if row['exit'] == 'limit'), len(holds), max(holds, default=0)))
    lines.append('Means count a timed-out window at its limit. "not res." counts windows that ended stuck, at the '
                 'round limit or timed out.')
    if missing:
        lines.append('%d windows have no result' % len(missing))
    return lines


def check(arguments):
    if not os.access(arguments.binary, os.X_OK):
        give_up('no bench binary %s' % arguments.binary)
    sets = parse_sets(arguments.sets)
    seed = workload_seed(arguments.design)
    runs = os.path.join(arguments.work, 'runs')
    os.makedirs(runs, exist_ok=True)
    for name in ('windows.csv', 'summary.txt', 'sets.json'):
        if os.path.exists(os.path.join(arguments.work, name)):
            os.remove(os.path.join(arguments.work, name))
    for name in os.listdir(runs):
        os.remove(os.path.join(runs, name))

    # RUNS
    chunks = []
    for case_set in sets:
        count = len(case_set.windows)
        parts = max(1, min(arguments.chunks, count))
        bounds = [count * part // parts for part in range(parts + 1)]
        chunks += [Chunk(case_set, bounds[k], bounds[k + 1]) for k in range(parts) if bounds[k] < bounds[k + 1]]
    print('%d windows in %d chunks, %d runs at a time, %d cycles a window at most'
          % (sum(len(s.windows) for s in sets), len(chunks), arguments.jobs, arguments.cycle_limit), flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        workload = pool.submit(run_workload, arguments.binary, runs, seed, arguments.slowest)
        futures = [pool.submit(play_chunk, arguments.binary, runs, chunk, arguments.cycle_limit) for chunk in chunks]
        for future in futures:
            future.result()
        window_cycles, workload_windows, workload_problem = workload.result()

    # RESULTS
    rows = []
    held = {}
    missing = []
    problems = []
    for chunk in chunks:
        problems += chunk.problems
        for position in range(chunk.first, chunk.end):
            index = chunk.set.windows[position][0]
            if position in chunk.held:
                held[(chunk.set.name, index)] = chunk.held[position]
            if position not in chunk.results:
                missing.append((chunk.set.name, index))
                continue
            cycles, rounds, exit, timed_out = chunk.results[position]
            rows.append({'set': chunk.set.name, 'index': index, 'cycles': cycles, 'rounds': rounds,
                         'exit': exit, 'timed_out': timed_out})
    write_rows(os.path.join(arguments.work, 'windows.csv'), rows)
    with open(os.path.join(arguments.work, 'sets.json'), 'w') as handle:
        json.dump({case_set.name: {'path': case_set.path, 'sha256': case_set.sha256,
                                   'windows': len(case_set.windows)} for case_set in sets}, handle, indent=1)
    summary = summary_lines(sets, rows, held, missing, arguments.bound)
    summary.append('workload run: %s' % ('FIGURE window_cycles %d' % window_cycles if window_cycles is not None
                                          else 'no figure'))
    with open(os.path.join(arguments.work, 'summary.txt'), 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
    print('\n'.join(summary))
    for case_set in sets:
        cycles = [row['cycles'] for row in rows if row['set'] == case_set.name]
        if cycles:
            print('FIGURE throughput_%s_worst_cycles %d' % (case_set.name, max(cycles)))

    # VERDICT
    failures = []
    for row in rows:
        label = '%s %d' % (row['set'], row['index'])
        if row['timed_out']:
            failures.append('FAIL %s timed out, not drained within %d cycles' % (label, row['cycles']))
        elif row['cycles'] > arguments.bound:
            failures.append('FAIL %s %d cycles, over %d' % (label, row['cycles'], arguments.bound))
        if window_cycles is not None and row['cycles'] > window_cycles:
            failures.append('FAIL %s %d cycles, slower than the workload run\'s window_cycles %d'
                            % (label, row['cycles'], window_cycles))
        if row['exit'] == 'limit' and row['rounds'] != arguments.round_limit:
            failures.append('FAIL %s ended at the round limit after %d rounds, where MAX_ROUNDS is %d'
                            % (label, row['rounds'], arguments.round_limit))
        elif row['rounds'] is not None and row['rounds'] > arguments.round_limit:
            failures.append('FAIL %s took %d rounds, more than MAX_ROUNDS %d' % (label, row['rounds'], arguments.round_limit))
        if row['exit'] in ('stuck', 'limit'):
            print('note: %s ended %s' % (label, 'stuck' if row['exit'] == 'stuck' else 'at the round limit'))
    for name, index in missing:
        failures.append('FAIL %s %d has no result' % (name, index))
    for kind, text in problems:
        failures.append('FAIL %s %s' % ('unparsed line' if kind == 'unparsed' else 'replay run failed:', text))
    if workload_problem:
        failures.append('FAIL workload run failed: %s' % workload_problem)
    if missing:
        failures.append('FAIL %s not compared: %d windows have no result' % (arguments.slowest, len(missing)))
    else:
        slowest_problems = compare_slowest(arguments.slowest, sets, rows, arguments.select)
        failures += ['FAIL %s' % text for text in slowest_problems]
        chosen = slowest_of(rows, arguments.select)
        if not slowest_problems and len(workload_windows) == len(chosen):
            table = ['The workload run\'s windows, each after the one before it in the workload, against the same '
                     'window after its predecessor in its set:', '%-8s %6s %10s %10s %7s' % (
                         'set', 'index', 'in set', 'workload', 'change')]
            for row, cycles in zip(sorted(chosen, key=lambda row: (row['set'], row['index'])),
                                   [cycles for _, cycles in sorted(zip(named_order(arguments.slowest), workload_windows))]):
                table.append('%-8s %6d %10d %10d %+7d' % (row['set'], row['index'], row['cycles'], cycles,
                                                         cycles - row['cycles']))
            with open(os.path.join(arguments.work, 'summary.txt'), 'a') as handle:
                handle.write('\n'.join(table) + '\n')
            print('\n'.join(table))

    if not rows:
        failures.append('FAIL no window was measured')
    for line in failures:
        print(line)
    if failures:
        print('THROUGHPUT FAIL: %d problems' % len(failures))
        return 1
    print('THROUGHPUT PASS: %d windows, the slowest %d cycles, none over %d; the workload run\'s window_cycles is %d'
          % (len(rows), max(row['cycles'] for row in rows), arguments.bound, window_cycles))
    return 0


def select(arguments):
    sets = parse_sets(arguments.sets)
    csv_path = os.path.join(arguments.work, 'windows.csv')
    sets_path = os.path.join(arguments.work, 'sets.json')
    if not os.path.isfile(csv_path) or not os.path.isfile(sets_path):
        give_up('no measurement in %s: run make throughput first' % arguments.work)
    with open(sets_path) as handle:
        measured = json.load(handle)
    for case_set in sets:
        if measured.get(case_set.name, {}).get('sha256') != case_set.sha256:
            give_up('%s was not measured as it stands: run make throughput again' % case_set.path)
    if set(measured) != {case_set.name for case_set in sets}:
        give_up('the measurement in %s is of the sets %s' % (arguments.work, ', '.join(sorted(measured))))
    rows = read_rows(csv_path)
    have = {(row['set'], row['index']) for row in rows}
    missing = [(case_set.name, index) for case_set in sets for index, _ in case_set.windows
               if (case_set.name, index) not in have]
    if missing:
        give_up('%d windows have no result, first %s %d' % (len(missing), missing[0][0], missing[0][1]))
    text, chosen = slowest_text(sets, rows, arguments.count, arguments.command)
    os.makedirs(os.path.dirname(arguments.out) or '.', exist_ok=True)
    with open(arguments.out + '.new', 'w') as handle:
        handle.write(text)
    os.replace(arguments.out + '.new', arguments.out)
    print('%s: %d windows, %d to %d cycles' % (arguments.out, len(chosen), chosen[-1]['cycles'], chosen[0]['cycles']))
    return 0


# DIRECTED CASES
# Each case file states the reference model's rounds and exit, and its one window must end so on the RTL.
def directed(arguments):
    if not os.access(arguments.binary, os.X_OK):
        give_up('no bench binary %s' % arguments.binary)
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0
    for path in arguments.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            case_set = CaseSet(name, path)
        except (OSError, ValueError) as error:
            give_up(str(error))
        with open(path, errors='replace') as handle:
            stated = [match.groups() for match in map(REFERENCE.fullmatch, (line.strip() for line in handle)) if match]
        if len(stated) != 1 or len(case_set.windows) != 1:
            give_up('%s must hold one window and one line of the reference model\'s rounds and exit' % path)
        rounds, exit = int(stated[0][0]), 'limit' if stated[0][1] == 'round limit' else stated[0][1]
        log = os.path.join(arguments.work, name + '.log')
        status, lines = run_binary(arguments.binary, log, ['+test=replay', '+seed=1', '+cases=' + path])
        verdict = bench_verdict(lines)
        windows = [match for match in map(WINDOW.fullmatch, lines) if match]
        if status != 0 or verdict != 'BENCH PASS' or len(windows) != 1:
            print('FAIL %s: exit status %d, %d window lines, last line %r, see %s'
                  % (name, status, len(windows), verdict, log))
            failures += 1
            continue
        measured = (int(windows[0].group(3)), windows[0].group(4))
        agrees = measured == (rounds, exit)
        print('%s %s: %s cycles, %d rounds, exit %s; reference model %d rounds, exit %s'
              % ('PASS' if agrees else 'FAIL', name, windows[0].group(2), measured[0], measured[1], rounds, exit))
        failures += not agrees
    if failures:
        print('THROUGHPUT FAIL: %d of %d directed cases' % (failures, len(arguments.cases)))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest='command_name', required=True)
    check_parser = commands.add_parser('check')
    check_parser.add_argument('--binary', required=True)
    check_parser.add_argument('--work', required=True)
    check_parser.add_argument('--sets', nargs='+', required=True, help='NAME=FILE')
    check_parser.add_argument('--slowest', default=DEFAULT_SLOWEST)
    check_parser.add_argument('--design', default='design.json')
    check_parser.add_argument('--jobs', type=int, default=4)
    check_parser.add_argument('--chunks', type=int, default=4, help='chunks of each set')
    check_parser.add_argument('--cycle-limit', type=int, default=CYCLE_LIMIT)
    check_parser.add_argument('--bound', type=int, default=BOUND)
    check_parser.add_argument('--round-limit', type=int, default=ROUND_LIMIT)
    check_parser.add_argument('--select', type=int, default=SELECT)
    select_parser = commands.add_parser('select')
    select_parser.add_argument('--work', required=True)
    select_parser.add_argument('--sets', nargs='+', required=True, help='NAME=FILE')
    select_parser.add_argument('--out', default=DEFAULT_SLOWEST)
    select_parser.add_argument('--count', type=int, default=SELECT)
    select_parser.add_argument('--command', default='make throughput-select', help='named in the file')
    cases_parser = commands.add_parser('cases')
    cases_parser.add_argument('--binary', required=True)
    cases_parser.add_argument('--work', required=True)
    cases_parser.add_argument('cases', nargs='+', help='case files of one window each')
    arguments = parser.parse_args()
    if arguments.command_name == 'cases':
        return directed(arguments)
    if arguments.command_name == 'check':
        if not 1 <= arguments.jobs <= 4:
            give_up('--jobs must be 1 to 4')
        return check(arguments)
    return select(arguments)


if __name__ == '__main__':
    sys.exit(main())
