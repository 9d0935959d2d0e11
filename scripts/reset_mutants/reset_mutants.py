#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

PERIOD_NS = '1.25'


# Status 2 means that the check could not run, and 1 that it ran and a mutant survived.
def give_up(reason):
    print('RESET_MUTANTS FAIL: %s' % reason)
    sys.exit(2)


def read_runs(design, tests):
    with open(design) as handle:
        plusargs = json.load(handle)['bench']['plusargs']
    seeds = {}
    for line in plusargs:
        match = re.fullmatch(r'\+test=(\w+) \+seed=(\d+)', line.strip())
        if not match:
            give_up('unparsed bench plusargs %r in %s' % (line, design))
        seeds[match.group(1)] = match.group(2)
    missing = [test for test in tests if test not in seeds]
    if missing:
        give_up('no seed in %s for %s' % (design, ' '.join(missing)))
    return [(test, seeds[test]) for test in tests]


def digest(strings, paths):
    hasher = hashlib.sha256()
    for text in strings:
        hasher.update(text.encode() + b'\0')
    for path in paths:
        with open(path, 'rb') as handle:
            hasher.update(handle.read() + b'\0')
    return hasher.hexdigest()


# PATCHED COPY
# Every patch applies to a fresh copy of rtl/, and a patch that does not apply exactly stops the check.
def patch_copy(case, folder):
    copy = os.path.join(folder, 'rtl')
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(folder, exist_ok=True)
    shutil.copytree('rtl', copy)
    with open(case) as handle:
        result = subprocess.run(['patch', '-p1', '--forward', '--no-backup-if-mismatch', '-d', folder],
                                stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or re.search(r'offset|fuzz|rej', result.stdout, re.I):
        return 'patch %s did not apply exactly: %s' % (case, ' '.join(result.stdout.split())[:200])
    return None


# BENCH BUILD
# A build is kept while its flags and every input file are unchanged.
def build(folder, flags, rtl_files, bench_files):
    obj = os.path.join(folder, 'obj')
    binary = os.path.join(obj, 'Vwsu_tb')
    stamp = os.path.join(obj, 'inputs.sha256')
    inputs = rtl_files + bench_files
    key = digest(flags, inputs)
    if os.access(binary, os.X_OK) and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        return binary, None, 0.0
    shutil.rmtree(obj, ignore_errors=True)
    log = os.path.join(folder, 'build.log')
    start = time.monotonic()
    with open(log, 'w') as handle:
        status = subprocess.call(['verilator'] + flags + ['-Mdir', obj] + inputs, stdout=handle,
                                 stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if status != 0 or not os.access(binary, os.X_OK):
        return None, 'verilator exited with %d, see %s' % (status, log), seconds
    with open(stamp, 'w') as handle:
        handle.write(key + '\n')
    return binary, None, seconds


# BENCH RUN
# A run passes only when the simulator exits with 0 and the last line that is not part of its closing report is
# BENCH PASS. A run that outlives the time limit is stopped and counts as a hang.
def run(binary, folder, test, seed, limit):
    log = os.path.join(folder, test + '.log')
    start = time.monotonic()
    with open(log, 'w') as handle:
        process = subprocess.Popen([os.path.abspath(binary), '+test=' + test, '+seed=' + seed,
                                    '+period_ns=' + PERIOD_NS], stdout=handle, stderr=subprocess.STDOUT,
                                   cwd=folder)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return 'timeout', 'no end after %d s' % limit, time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log, errors='replace') as handle:
        lines = [line.rstrip('\n') for line in handle]
    lines = [line for line in lines if line and not line.startswith('- ')]
    last = lines[-1] if lines else ''
    if status == 0 and last == 'BENCH PASS':
        return 'pass', last, seconds
    first = next((line for line in lines if 'BENCH FAIL' in line or '%Error' in line or 'Assertion' in line), last)
    return 'fail', 'exit %d: %s' % (status, first[:160]), seconds


def main():
    parser = argparse.ArgumentParser(description='Reset mutants of the gated registers, judged by the bench')
    parser.add_argument('--baseline', required=True, help='bench binary built from the unmutated RTL')
    parser.add_argument('--flags', required=True, help='Verilator flags of the bench, without -Mdir')
    parser.add_argument('--rtl', required=True, help='RTL files of the bench in compile order')
    parser.add_argument('--bench', required=True, help='bench files')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--limit', type=int, default=60, help='seconds a run may take')
    parser.add_argument('--tests', required=True, help='bench tests, each run with its seed from design.json')
    parser.add_argument('cases', nargs='+', help='mutant patches')
    arguments = parser.parse_args()
    started = time.monotonic()

    # INPUTS
    for tool in ('verilator', 'patch'):
        if shutil.which(tool) is None:
            give_up('%s not found on PATH' % tool)
    rtl_files = arguments.rtl.split()
    bench_files = arguments.bench.split()
    flags = shlex.split(arguments.flags)
    for path in rtl_files + bench_files + arguments.cases + [arguments.design]:
        if not os.path.isfile(path):
            give_up('missing input %s' % path)
    if not all(path.startswith('rtl/') or path.startswith('tb/') for path in rtl_files):
        give_up('RTL files must lie in rtl/ or tb/')
    if not os.access(arguments.baseline, os.X_OK):
        give_up('no bench binary %s' % arguments.baseline)
    names = [os.path.splitext(os.path.basename(case))[0] for case in arguments.cases]
    if len(set(names)) != len(names):
        give_up('two cases share a name')
    runs = read_runs(arguments.design, arguments.tests.split())
    os.makedirs(arguments.work, exist_ok=True)

    # UNMUTATED RTL
    baseline_folder = os.path.join(arguments.work, 'baseline')
    os.makedirs(baseline_folder, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run(arguments.baseline, baseline_folder, entry[0], entry[1],
                                                  arguments.limit), runs))
    for (test, seed), (verdict, detail, seconds) in zip(runs, results):
        print('unmutated  %-12s seed %-3s %6.2f s  %s' % (test, seed, seconds, detail))
    broken = [test for (test, _), (verdict, _, _) in zip(runs, results) if verdict != 'pass']
    if broken:
        give_up('the unmutated RTL fails %s, so no mutant can be judged' % ' '.join(broken))

    # PATCHED BUILDS
    folders = {}
    for name, case in zip(names, arguments.cases):
        folder = os.path.join(arguments.work, name)
        problem = patch_copy(case, folder)
        if problem:
            give_up(problem)
        folders[name] = folder

    def build_case(name):
        folder = folders[name]
        patched = [os.path.join(folder, path) if path.startswith('rtl/') else path for path in rtl_files]
        return build(folder, flags, patched, bench_files)

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        builds = dict(zip(names, pool.map(build_case, names)))
    for name in names:
        binary, problem, seconds = builds[name]
        print('build      %-24s %6.1f s  %s' % (name, seconds, problem or ('kept' if seconds == 0 else 'built')))
    failed_builds = [name for name in names if builds[name][1]]
    if failed_builds:
        give_up('bench not built for %s' % ' '.join(failed_builds))

    # MUTANT RUNS
    jobs = [(name, test, seed) for name in names for test, seed in runs]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(builds[job[0]][0], folders[job[0]], job[1], job[2],
                                                 arguments.limit), jobs))
    verdicts = {}
    print('mutant                    run          seed  seconds  result')
    for (name, test, seed), (verdict, detail, seconds) in zip(jobs, outcomes):
        print('%-25s %-12s %4s  %7.2f  %s%s' % (name, test, seed, seconds, verdict.upper(),
                                               '' if verdict == 'pass' else '  ' + detail))
        verdicts.setdefault(name, []).append(verdict)

    # VERDICT
    survivors = [name for name in names if all(verdict == 'pass' for verdict in verdicts[name])]
    for name in names:
        caught_by = [test for (test, _), verdict in zip(runs, verdicts[name]) if verdict != 'pass']
        print('%-25s %s' % (name, 'CAUGHT by ' + ', '.join(caught_by) if caught_by else 'SURVIVED'))
    caught = len(names) - len(survivors)
    print('time %.0f s' % (time.monotonic() - started))
    if survivors:
        print('RESET_MUTANTS FAIL %d of %d caught, survived: %s' % (caught, len(names), ' '.join(survivors)))
        sys.exit(1)
    print('RESET_MUTANTS PASS %d of %d caught' % (caught, len(names)))


if __name__ == '__main__':
    main()
