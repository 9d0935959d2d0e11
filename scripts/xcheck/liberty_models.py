#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


# LIBERTY READER
# Only the groups and attributes that carry function are kept. Tables and arcs are skipped by brace depth,
# which is safe because no string in the kit's Liberty contains a brace.
def read_cells(path):
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    stack = []
    cell = None
    with opener(path, 'rt') as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == 'cell' and len(stack) == 2:
                    cell = {'name': name, 'pins': {}, 'order': [], 'ff': None, 'latch': None,
                            'icg': None, 'statetable': False}
                    cells[name] = cell
                elif cell is not None and kind == 'pin' and len(stack) == 3:
                    cell['pins'][name] = {}
                    cell['order'].append(name)
                elif cell is not None and kind in ('ff', 'latch') and len(stack) == 3:
                    variables = [part.strip() for part in name.split(',')]
                    cell[kind] = {'variables': variables}
                elif cell is not None and kind == 'statetable' and len(stack) == 3:
                    cell['statetable'] = True
                if '}' in line[match.end():]:
                    stack.pop()
                continue

            match = ATTRIBUTE.match(line)
            if match and cell is not None:
                key, value = match.group(1), match.group(2).strip()
                if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                    cell['icg'] = value
                elif len(stack) == 3 and stack[-1][0] == 'pin':
                    cell['pins'][stack[-1][1]][key] = value
                elif len(stack) == 3 and stack[-1][0] in ('ff', 'latch'):
                    cell[stack[-1][0]][key] = value

            for character in line:
                if character == '{':
                    stack.append(('', ''))
                elif character == '}':
                    if stack:
                        popped = stack.pop()
                        if popped[0] == 'cell':
                            cell = None
    return cells


# FUNCTION TRANSLATION
# Liberty precedence, highest first: inversion, XOR, AND (also by juxtaposition), OR.
class Expression:
    def __init__(self, text, names):
        self.tokens = []
        for identifier, constant, other in TOKEN.findall(text):
            if identifier:
                self.tokens.append(('id', identifier))
            elif constant:
                self.tokens.append(('const', constant))
            elif other and not other.isspace():
                self.tokens.append(('op', other))
        self.position = 0
        self.names = names

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError('trailing tokens')
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (('op', '+'), ('op', '|')):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (('op', '*'), ('op', '&')):
                self.take()
                terms.append(self.parse_xor())
            elif kind in ('id', 'const') or (kind, value) in (('op', '('), ('op', '!')):
                terms.append(self.parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == ('op', '^'):
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_unary(self):
        if self.peek() == ('op', '!'):
            self.take()
            return '(~' + self.parse_unary() + ')'
        kind, value = self.take()
        if (kind, value) == ('op', '('):
            result = self.parse_or()
            if self.take() != ('op', ')'):
                raise ValueError('unbalanced parentheses')
        elif kind == 'id':
            if value not in self.names:
                raise ValueError('unknown name ' + value)
            result = value
        elif kind == 'const':
            result = "1'b" + value
        else:
            raise ValueError('unexpected token %r' % (value,))
        while self.peek() == ('op', "'"):
            self.take()
            result = '(~' + result + ')'
        return result


def translate(text, names):
    return Expression(text, names).parse()


# MODEL WRITERS
def pins_of(cell, direction):
    return [pin for pin in cell['order'] if cell['pins'][pin].get('direction') == direction]


def header(cell):
    inputs = pins_of(cell, 'input')
    outputs = pins_of(cell, 'output')
    lines = ['module %s (%s);' % (cell['name'], ', '.join(outputs + inputs))]
    lines += ['  input %s;' % pin for pin in inputs]
    lines += ['  output %s;' % pin for pin in outputs]
    return lines, inputs, outputs


# An edge that starts or ends at X loads the flop only where the old state equals the new one, as in the
# usual library flop primitive, so an unknown gated clock spoils exactly the flops whose data would change.
def flop_model(cell, names):
    state, inverse = cell['ff']['variables']
    clock = translate(cell['ff']['clocked_on'], names)
    data = translate(cell['ff']['next_state'], names)
    return [
        '  reg %s;' % state,
        '  reg clock_last;',
        '  wire clock_now = %s;' % clock,
        '  wire data_now = %s;' % data,
        '  wire %s = ~%s;' % (inverse, state),
        '  always @(clock_now) begin',
        "    if (clock_last === 1'b0 && clock_now === 1'b1)",
        '      %s <= data_now;' % state,
        "    else if ((clock_last === 1'b0 && clock_now === 1'bx) || (clock_last === 1'bx && clock_now === 1'b1))",
        "      %s <= (%s === data_now) ? %s : 1'bx;" % (state, state, state),
        '    clock_last = clock_now;',
        '  end',
    ]


def latch_model(cell, names):
    state, inverse = cell['latch']['variables']
    enable = translate(cell['latch']['enable'], names)
    data = translate(cell['latch']['data_in'], names)
    return [
        '  reg %s;' % state,
        '  wire enable_now = %s;' % enable,
        '  wire data_now = %s;' % data,
        '  wire %s = ~%s;' % (inverse, state),
        '  always @(enable_now or data_now) begin',
        "    if (enable_now === 1'b1)",
        '      %s = data_now;' % state,
        "    else if (enable_now !== 1'b0 && %s !== data_now)" % state,
        "      %s = 1'bx;" % state,
        '  end',
    ]


def clock_gate_model(cell):
    def role(flag):
        found = [pin for pin in cell['order'] if cell['pins'][pin].get(flag) == 'true']
        return found[0] if found else None

    clock = role('clock_gate_clock_pin')
    enable = role('clock_gate_enable_pin')
    test = role('clock_gate_test_pin')
    output = role('clock_gate_out_pin')
    if not (clock and enable and output):
        raise ValueError('clock gate pins not found')
    data = enable if test is None else '%s | %s' % (enable, test)
    return [
        '  reg enable_latched;',
        '  wire data_now = %s;' % data,
        '  always @(%s or data_now) begin' % clock,
        "    if (%s === 1'b0)" % clock,
        '      enable_latched = data_now;',
        "    else if (%s !== 1'b1 && enable_latched !== data_now)" % clock,
        "      enable_latched = 1'bx;",
        '  end',
        '  assign %s = %s & enable_latched;' % (output, clock),
    ]


def write_model(cell):
    lines, inputs, outputs = header(cell)
    names = set(inputs)
    body = []
    if cell['icg'] is not None:
        if cell['icg'] != 'latch_posedge_precontrol':
            raise ValueError('clock gate type ' + cell['icg'])
        body = clock_gate_model(cell)
    elif cell['ff'] is not None:
        if 'clear' in cell['ff'] or 'preset' in cell['ff']:
            raise ValueError('flop with clear or preset')
        names |= set(cell['ff']['variables'])
        body = flop_model(cell, names)
    elif cell['latch'] is not None:
        names |= set(cell['latch']['variables'])
        body = latch_model(cell, names)
    elif cell['statetable']:
        raise ValueError('state table')
    if cell['icg'] is None:
        for pin in outputs:
            function = cell['pins'][pin].get('function')
            if function is None:
                raise ValueError('output %s has no function' % pin)
            body.append('  assign %s = %s;' % (pin, translate(function, names)))
    return '\n'.join(lines + body + ['endmodule', ''])


def main():
    parser = argparse.ArgumentParser(description='Four-state Verilog cell models from Liberty functions')
    parser.add_argument('--output', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    models = []
    skipped = []
    seen = set()
    for path in arguments.liberty:
        for name, cell in sorted(read_cells(path).items()):
            if name in seen:
                continue
            seen.add(name)
            try:
                models.append(write_model(cell))
            except ValueError as error:
                skipped.append('%s (%s)' % (name, error))

    if not models:
        sys.exit('liberty_models: no cell read from %s' % ' '.join(arguments.liberty))
    with open(arguments.output, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n\n')
        handle.write('\n'.join(models))
    print('liberty_models: %d cell models from %d Liberty files' % (len(models), len(arguments.liberty)))
    for entry in skipped:
        print('liberty_models: no model for %s' % entry)


if __name__ == '__main__':
    main()
