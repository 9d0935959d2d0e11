#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import time

PERIOD_NS = '1.25'
HOP_LIMIT = 6
PEAK = 4
STEP = re.compile(r'(\d+) ([0-3]) (find|link|merge) ([0-3]) (\d+) (\d+) (-1|\d+)')
RESET = re.compile(r'\d+ reset')


# Status 2 means that the check could not run, and 1 that it ran and found a miss.
def give_up(reason):
    print('FIND_HOP FAIL: %s' % reason)
    sys.exit(2)


# The verdict is the last line that is not part of the simulator's closing report.
def bench_verdict(path):
    with open(path, errors='replace') as handle:
        lines = [line.rstrip('\n') for line in handle]
    lines = [line for line in lines if line and not line.startswith('- ')]
    return lines[-1] if lines else ''


def run_bench(binary, work, name, seed):
    log = os.path.join(work, name + '.log')
    trace = os.path.join(work, name + '.trace')
    if os.path.exists(trace):
        os.remove(trace)
    start = time.monotonic()
    with open(log, 'w') as handle:
        status = subprocess.call([binary, '+test=' + name, '+seed=' + seed, '+period_ns=' + PERIOD_NS,
                                  '+find_hop_trace=' + trace], stdout=handle, stderr=subprocess.STDOUT)
    verdict = bench_verdict(log)
    print('run %-9s seed %-2s %6.2f s  %s' % (name, seed, time.monotonic() - start, verdict))
    if status != 0 or verdict != 'BENCH PASS':
        give_up('%s exited with %d and did not end with BENCH PASS, see %s' % (name, status, log))
    if not os.path.isfile(trace):
        give_up('%s wrote no trace %s' % (name, trace))
    return trace


# A chain is one context of its origin bank. A find step that follows a forwarding find step of its
# chain must read the forwarded pointer, and the two reads make one hop.
def measure(trace, hops, steps_per_cycle):
    last_find = {}
    busy = collections.Counter()
    with open(trace) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if RESET.fullmatch(line):
                last_find.clear()
                continue
            match = STEP.fullmatch(line)
            if not match:
                give_up('%s:%d: unparsed probe line %r' % (trace, number, line))
            cycle, bank, kind, origin, context, vertex, pointer = match.groups()
            cycle, bank, vertex, pointer = int(cycle), int(bank), int(vertex), int(pointer)
            chain = (origin, context)
            busy[cycle] += 1

            if kind != 'find':
                last_find.pop(chain, None)
                continue
            before = last_find.get(chain)
            if before is not None and before[2] >= 0:
                if vertex != before[2]:
                    give_up('%s:%d: find of chain %s/%s reads %d, not the forwarded pointer %d'
                            % (trace, number, origin, context, vertex, before[2]))
                hops[(before[1], bank)][cycle - before[0] + 1] += 1
            last_find[chain] = (cycle, bank, pointer)

    for count in busy.values():
        steps_per_cycle[count] += 1


def main():
    parser = argparse.ArgumentParser(description='Find hop length and peak step rate from the probed bench')
    parser.add_argument('--binary', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('runs', nargs='+', help='test:seed')
    arguments = parser.parse_args()

    if not os.access(arguments.binary, os.X_OK):
        give_up('no bench binary %s' % arguments.binary)
    os.makedirs(arguments.work, exist_ok=True)

    # RUNS
    hops = collections.defaultdict(collections.Counter)
    steps_per_cycle = collections.Counter()
    for run in arguments.runs:
        name, _, seed = run.partition(':')
        measure(run_bench(arguments.binary, arguments.work, name, seed), hops, steps_per_cycle)
    if not hops:
        give_up('no find hops seen')

    # HOPS
    problems = []
    print('A hop counts both end cycles, the read stage of a find step in the source bank (cycle 1) and the '
          'read stage of its chain\'s next find step in the target bank (cycle 6), where the SRAM read data '
          'of the word are selected.')
    print('Contention can only lengthen a hop, so the fastest hop of a pair is its length without contention.')
    print('source  target      hops  fastest  at fastest')
    for source in range(4):
        for target in range(4):
            lengths = hops.get((source, target))
            if not lengths:
                print('%6d  %6d  %8s' % (source, target, 'not seen'))
                if source != target:
                    problems.append('pair %d -> %d not seen' % (source, target))
                continue
            fastest = min(lengths)
            print('%6d  %6d  %8d  %7d  %10d' % (source, target, sum(lengths.values()), fastest, lengths[fastest]))
            if fastest > HOP_LIMIT:
                problems.append('pair %d -> %d fastest hop %d cycles, above %d' % (source, target, fastest, HOP_LIMIT))
    fastest_max = max(min(lengths) for lengths in hops.values())

    # PEAK RATE
    print('Find or union steps are the SRAM reads of REQ_FIND, REQ_LINK (compare-and-set) and REQ_MERGE '
          '(merge-add), one a bank at most, counted in the cycle of the read.')
    peak = max(steps_per_cycle)
    busy_cycles = sum(steps_per_cycle.values())
    mean = sum(count * cycles for count, cycles in steps_per_cycle.items()) / busy_cycles
    print('steps in a cycle    cycles')
    for count in sorted(steps_per_cycle):
        print('%16d  %8d' % (count, steps_per_cycle[count]))
    if peak < PEAK:
        problems.append('peak of %d steps in a cycle, below %d' % (peak, PEAK))

    # FIGURES AND VERDICT
    print('FIGURE find_hops %d' % sum(sum(lengths.values()) for lengths in hops.values()))
    print('FIGURE find_hop_pairs_seen %d' % len(hops))
    print('FIGURE find_hop_cycles_max_fastest %d' % fastest_max)
    print('FIGURE peak_steps_per_cycle %d' % peak)
    print('FIGURE peak_cycles %d' % steps_per_cycle[peak])
    print('FIGURE mean_steps_per_busy_cycle %.2f' % mean)
    for problem in problems:
        print('FAIL %s' % problem)
    if problems:
        more = ' and %d more' % (len(problems) - 1) if len(problems) > 1 else ''
        print('FIND_HOP FAIL: %s%s' % (problems[0], more))
        sys.exit(1)
    print('FIND_HOP PASS')


if __name__ == '__main__':
    main()
