#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
OUTPUT_PINS = ('Y', 'QN', 'Q', 'H', 'L', 'CON', 'SN', 'GCLK')
BUFFERS = ('BUF', 'HB')
INVERTERS = ('INV', 'CKINV')


def read_case(path):
    case = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if len(words) != 2:
                sys.exit('drop_reset: %s:%d: expected a key and a value' % (path, number))
            case[words[0]] = words[1]
    for key in ('register', 'reset', 'output'):
        if key not in case:
            sys.exit('drop_reset: %s has no %s line' % (path, key))
    return case


def find_flop(instances, register):
    found = [instance for instance in instances
             if instance['type'].startswith('DFF') and instance['name'].lstrip('\\').startswith(register + '$')]
    if len(found) != 1:
        sys.exit('drop_reset: %d flops found for %s, expected exactly one' % (len(found), register))
    return found[0]


def main():
    parser = argparse.ArgumentParser(description='Copy a netlist with one register cut off from its reset')
    parser.add_argument('--case', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    text = open(arguments.netlist).read()

    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
        instances.append({'type': match.group(1), 'name': match.group(2), 'pins': pins,
                          'span': match.span(3)})

    driver = {}
    for instance in instances:
        for pin in OUTPUT_PINS:
            if pin in instance['pins']:
                driver[instance['pins'][pin]] = instance

    # RESET NETS
    # Each net that carries the synchronized reset gets the level it has while the reset is released.
    reset_flop = find_flop(instances, case['reset'])
    released = {reset_flop['pins']['QN']: 0}
    changed = True
    while changed:
        changed = False
        for instance in instances:
            kind = instance['type']
            source = instance['pins'].get('A')
            target = instance['pins'].get('Y')
            if source in released and target is not None and target not in released:
                if kind.startswith(BUFFERS):
                    released[target] = released[source]
                    changed = True
                elif kind.startswith(INVERTERS):
                    released[target] = 1 - released[source]
                    changed = True

    # DATA CONE
    target_flop = find_flop(instances, case['register'])
    pending = [target_flop['pins']['D']]
    visited = set()
    edits = []
    while pending:
        net = pending.pop()
        instance = driver.get(net)
        if instance is None or instance['name'] in visited or instance['type'].startswith(('DFF', 'ICG')):
            continue
        visited.add(instance['name'])
        for pin, source in instance['pins'].items():
            if pin in OUTPUT_PINS:
                continue
            if source in released:
                edits.append((instance, pin, source, released[source]))
            else:
                pending.append(source)

    if not edits:
        sys.exit('drop_reset: no reset net found in the data cone of %s' % case['register'])

    # REWRITE
    for instance, pin, source, level in sorted(edits, key=lambda edit: edit[0]['span'][0], reverse=True):
        start, end = instance['span']
        body = text[start:end]
        pattern = re.compile(r'\.%s\(\s*%s\s*\)' % (pin, re.escape(source)))
        body, count = pattern.subn(".%s(1'b%d)" % (pin, level), body)
        if count != 1:
            sys.exit('drop_reset: pin %s of %s not rewritten' % (pin, instance['name']))
        text = text[:start] + body + text[end:]
        print("drop_reset: %s %s pin %s tied to 1'b%d instead of %s" % (
            instance['type'], instance['name'], pin, level, source))

    with open(arguments.output, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
