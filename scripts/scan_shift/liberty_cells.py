#!/usr/bin/env python3

import argparse
import gzip
import itertools
import json
import re
import sys


# LIBERTY EXPRESSIONS
class Expression:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in self.TOKEN.finditer(text.strip()):
            name, constant, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif symbol and not symbol.isspace():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse Liberty expression '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            node = ("not", [self.parse_unary()])
        else:
            node = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", [node])
        return node

    def parse_primary(self):
        kind, value = self.take()
        if kind == "name":
            return ("name", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{self.text}'")
            return node
        raise ValueError(f"unexpected '{value}' in '{self.text}'")

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1]))

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind, value = node
        if kind == "name":
            return value
        if kind == "const":
            return "1'b" + value
        if kind == "not":
            return "~" + self.verilog(value[0])
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(self.verilog(child) for child in value) + ")"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind, value = node
        if kind == "name":
            return values[value]
        if kind == "const":
            return int(value)
        results = [self.evaluate(values, child) for child in value]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


# LIBERTY GROUPS
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
ATTRIBUTE = r"^\s*{}\s*:\s*\"?([^\";\n]*)\"?\s*;"


def attribute(text, name):
    match = re.search(ATTRIBUTE.format(name), text, re.M)
    return match.group(1).strip() if match else None


def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match.start() for match in CELL.finditer(text)] + [len(text)]
        for start, end in zip(starts, starts[1:]):
            block = text[start:end]
            name = CELL.match(block).group(1)
            cells.setdefault(name, block)
    return cells


def pin_blocks(block):
    starts = list(PIN.finditer(block))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(block)
        yield match.group(1), block[match.end():end]


def group(block, kind):
    match = re.search(r"^\s*" + kind + r"\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", block, re.M)
    return match.groups() if match else None


# CELL MODELS
def describe(name, block):
    pins = {}
    functions = {}
    roles = {}
    for pin, text in pin_blocks(block):
        direction = attribute(text, "direction")
        if direction == "internal":
            continue
        pins[pin] = direction
        function = attribute(text, "function") or attribute(text, "state_function")
        if function:
            functions[pin] = Expression(function)
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if attribute(text, role) == "true":
                roles[role] = pin
    if re.search(r"^\s*bus\s*\(", block, re.M):
        raise NotImplementedError("bus pins")

    info = {"pins": pins, "kind": "comb"}
    lines = []
    flop = group(block, "ff")
    latch = group(block, "latch")
    gate = attribute(block, "clock_gating_integrated_cell")

    if flop:
        state, state_inverse, body = flop
        if attribute(body, "clear") or attribute(body, "preset"):
            raise NotImplementedError("asynchronous clear or preset")
        clock = Expression(attribute(body, "clocked_on"))
        next_state = Expression(attribute(body, "next_state"))
        if clock.tree[0] == "name":
            edge, clock_pin = "posedge", clock.tree[1]
        elif clock.tree[0] == "not" and clock.tree[1][0][0] == "name":
            edge, clock_pin = "negedge", clock.tree[1][0][1]
        else:
            raise NotImplementedError(f"clock '{clock.text}'")
        lines += [f"  reg {state};",
                  f"  wire {state_inverse} = ~{state};",
                  f"  always @({edge} {clock_pin}) {state} <= {next_state.verilog()};"]
        info.update(kind="flop", clock=clock_pin, edge=edge)
        if "SI" in pins and "SE" in pins:
            info["scan"] = scan_polarity(name, pins, functions, next_state, state, state_inverse)
    elif latch:
        state, state_inverse, body = latch
        if attribute(body, "clear") or attribute(body, "preset"):
            raise NotImplementedError("latch clear or preset")
        enable = Expression(attribute(body, "enable"))
        data = Expression(attribute(body, "data_in"))
        lines += [f"  reg {state};",
                  f"  wire {state_inverse} = ~{state};",
                  f"  always_latch if ({enable.verilog()}) {state} = {data.verilog()};"]
        info["kind"] = "latch"
    elif gate:
        if gate != "latch_posedge_precontrol" or "clock_gate_out_pin" not in roles:
            raise NotImplementedError(f"clock gate style {gate}")
        clock = roles["clock_gate_clock_pin"]
        enables = " | ".join(roles[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin") if role in roles)
        # The state variable is named in the output's state_function, not in a group of its own.
        state = (functions[roles["clock_gate_out_pin"]].names() - set(pins)).pop()
        lines += [f"  reg {state};",
                  f"  always_latch if (!{clock}) {state} = {enables};"]
        info.update(kind="gate", clock=clock, output=roles["clock_gate_out_pin"])
    elif re.search(r"^\s*statetable\s*\(", block, re.M):
        raise NotImplementedError("state table")

    for pin, function in sorted(functions.items()):
        if pins[pin] == "output":
            lines.append(f"  assign {pin} = {function.verilog()};")

    inputs = [pin for pin in pins if pins[pin] == "input"]
    outputs = [pin for pin in pins if pins[pin] == "output"]
    if info["kind"] == "comb" and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
        function = functions[outputs[0]]
        table = [function.evaluate({inputs[0]: value}) for value in (0, 1)]
        if table in ([0, 1], [1, 0]):
            info["follow"] = {"input": inputs[0], "output": outputs[0], "inverting": table == [1, 0]}

    ports = ", ".join(f"{pins[pin]} {pin}" for pin in pins)
    return info, [f"module {name} ({ports});"] + lines + ["endmodule", ""]


def scan_polarity(name, pins, functions, next_state, state, state_inverse):
    """The output pins' polarity relative to SI in shift, checked over every other input."""
    others = [pin for pin in pins if pins[pin] == "input" and pin not in ("SI", "SE")]
    stored = {}
    for shift_in in (0, 1):
        for values in itertools.product((0, 1), repeat=len(others)):
            inputs = dict(zip(others, values), SI=shift_in, SE=1)
            stored.setdefault(shift_in, set()).add(next_state.evaluate(inputs))
    if any(len(values) != 1 for values in stored.values()) or stored[0] == stored[1]:
        raise NotImplementedError("SE does not select SI")
    state_inverts = stored[1] == {0}
    outputs = {}
    for pin, function in functions.items():
        if pins[pin] != "output":
            continue
        if function.names() == {state}:
            follows = function.evaluate({state: 1}) == 1
        elif function.names() == {state_inverse}:
            follows = function.evaluate({state_inverse: 1}) == 0
        else:
            raise NotImplementedError(f"output {pin} is not a state variable")
        outputs[pin] = state_inverts == follows
    return {"input": "SI", "enable": "SE", "outputs": outputs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        blocks = read_cells(arguments.liberty)
    except OSError as error:
        print(f"FAIL: cannot read Liberty: {error}")
        sys.exit(1)
    table = {}
    text = ["// Cell models generated from the kit's Liberty files.", ""]
    skipped = []
    for name in sorted(blocks):
        try:
            info, lines = describe(name, blocks[name])
        except NotImplementedError as reason:
            skipped.append(f"{name}: {reason}")
            continue
        except ValueError as error:
            print(f"FAIL: {name}: {error}")
            sys.exit(1)
        table[name] = info
        text += lines

    text += ["// Not modelled, so a netlist that uses one of these fails to elaborate:"]
    text += [f"//   {entry}" for entry in skipped]
    with open(arguments.verilog, "w") as stream:
        stream.write("\n".join(text) + "\n")
    with open(arguments.table, "w") as stream:
        json.dump(table, stream, indent=1, sort_keys=True)
    print(f"{len(table)} cells modelled, {len(skipped)} not modelled")
    if not table:
        print("FAIL: no cells in the Liberty files")
        sys.exit(1)


if __name__ == "__main__":
    main()
