#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, NetlistError, read_model_ports, read_modules  # noqa: E402

RESET_PORT = re.compile(r"(^|_)rst_n$")
EXTRA_CYCLES = 256


class CheckError(Exception):
    pass


def describe(driver):
    if driver[0] in ("port", "constant"):
        return f"{driver[0]} {driver[1]}"
    leaf, pin = driver
    return f"{leaf.name} ({leaf.cell}) pin {pin}"


def single_driver(design, net):
    drivers = design.drivers.get(design.find(net), [])
    if len(drivers) > 1:
        raise CheckError(f"net {design.net_name(net)} has {len(drivers)} drivers: "
                         + ", ".join(describe(driver) for driver in drivers))
    if not drivers:
        raise CheckError(f"net {design.net_name(net)} has no driver")
    return drivers[0]


def pin_net(leaf, pin):
    if pin not in leaf.pins:
        raise CheckError(f"{leaf.name} ({leaf.cell}) has no net on pin {pin}")
    return leaf.pins[pin][0]


def follower(design, leaf):
    info = design.cells.get(leaf.cell, {})
    return info.get("follow")


# CHAIN TRACE
def trace_chain(design, index):
    """Walks back from scan_out[index] to a scan_in port and returns the flops from scan_in on."""
    net = design.port_net(f"scan_out[{index}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        root = design.find(net)
        if root in seen:
            raise CheckError(f"the chain loops at net {design.net_name(net)}")
        seen.add(root)
        driver = single_driver(design, net)
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                raise CheckError(f"the chain starts at port {driver[1]}, not scan_in[{index}]")
            break
        if driver[0] == "constant":
            raise CheckError(f"the chain is tied to {driver[1]}, {len(flops)} flops back from scan_out")
        leaf, pin = driver
        info = design.cells.get(leaf.cell, {})
        scan = info.get("scan")
        follow = info.get("follow")
        if scan and pin in scan["outputs"]:
            flops.append(leaf)
            inversions += scan["outputs"][pin]
            net = pin_net(leaf, scan["input"])
        elif follow and pin == follow["output"]:
            inversions += follow["inverting"]
            net = pin_net(leaf, follow["input"])
        else:
            raise CheckError(f"the chain reaches {describe(driver)}, {len(flops)} flops back from scan_out")
    flops.reverse()
    return flops, inversions % 2


# CLOCKS
def clock_source(design, leaf, pin, cache):
    """The port that clocks a pin, through buffers, inverters and clock gates, and the inversions."""
    if pin not in leaf.pins:
        return None, 0, f"{pin} is not connected"
    net = design.find(leaf.pins[pin][0])
    path = []
    inversions = 0
    while net not in cache:
        path.append((net, inversions))
        try:
            driver = single_driver(design, net)
            if driver[0] == "port":
                cache[net] = (driver[1], 0, None)
                break
            if driver[0] == "constant":
                raise CheckError(f"clock tied to {driver[1]}")
            source, source_pin = driver
            info = design.cells.get(source.cell, {})
            follow = info.get("follow")
            if follow and source_pin == follow["output"]:
                inversions += follow["inverting"]
                net = design.find(pin_net(source, follow["input"]))
            elif info.get("kind") == "gate" and source_pin == info["output"]:
                net = design.find(pin_net(source, info["clock"]))
            else:
                raise CheckError(f"clock from {describe(driver)}")
        except CheckError as error:
            cache[net] = (None, 0, str(error))
            break
    port, tail, error = cache[net]
    total = inversions + tail
    for step, before in path:
        cache[step] = (port, total - before, error)
    return port, total % 2, error


# RESET SYNCHRONIZERS
def port_behind_buffers(design, net):
    for _ in range(64):                            # buffer depth bound
        try:
            driver = single_driver(design, net)
        except CheckError:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "constant":
            return None
        follow = follower(design, driver[0])
        if not follow or driver[1] != follow["output"] or follow["input"] not in driver[0].pins:
            return None
        net = driver[0].pins[follow["input"]][0]
    return None


def reset_first_stages(design, flops):
    """Flops that take a reset port through buffers alone and pass it straight to another flop's D."""
    stages = {}
    for leaf in flops:
        info = design.cells[leaf.cell]
        if "D" not in leaf.pins:
            continue
        port = port_behind_buffers(design, leaf.pins["D"][0])
        if not port or not RESET_PORT.search(port):
            continue
        pending = [leaf.pins[pin][0] for pin in info["scan"]["outputs"] if pin in leaf.pins]
        visited = set()
        while pending:
            root = design.find(pending.pop())
            if root in visited:
                continue
            visited.add(root)
            for load, load_pin in design.loads.get(root, []):
                follow = follower(design, load)
                if follow and load_pin == follow["input"] and follow["output"] in load.pins:
                    pending.append(load.pins[follow["output"]][0])
                elif load_pin == "D" and load is not leaf and design.cells.get(load.cell, {}).get("scan"):
                    stages[leaf.name] = (port, load.name)
    return stages


# SHIFT SIMULATION
def write_testbench(design, path, width, cycles, clocks):
    connections = []
    for port, direction, bits in design.top.port_bits():
        if direction == "output":
            connections.append(f".{port}({port})" if port == "scan_out" else f".{port}()")
            continue
        values = []
        for bit in bits:
            if bit in clocks:
                values.append("shift_clock")
            elif port in ("scan_en", "test_mode"):
                values.append("1'b1")
            elif port == "scan_in":
                values.append(bit)
            else:
                values.append("1'b0")
        value = values[0] if len(values) == 1 else "{" + ", ".join(values) + "}"
        connections.append(f".{port}({value})")
    for required in ("scan_en", "test_mode"):
        if required not in design.top.directions:
            raise CheckError(f"{design.top.name} has no {required} port")

    ports = ",\n    ".join(connections)
    text = f"""module scan_shift_tb;
  logic shift_clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] patterns [{cycles}];
  integer record;

  {design.top.name} dut (
    {ports}
  );

  // SHIFT
  // scan_in changes with the clock low, and scan_out is read just before the next falling edge.
  initial begin
    $readmemb("patterns.mem", patterns);
    record = $fopen("scan_out.txt", "w");
    #20;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = patterns[cycle];
      #5 shift_clock = 1'b1;
      #4 $fwrite(record, "%b\\n", scan_out);
      #1 shift_clock = 1'b0;
    end
    $fclose(record);
    $finish;
  end
endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def run(command, log, cwd=None, timeout=1200):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if "%Error" in line or "rror" in line][:5]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}: " + " | ".join(lines))


def observed_shift(sent, received, extra):
    """The shift length and polarity that explain the received stream, if any."""
    for inverted in (0, 1):
        target = "".join(str(int(bit) ^ inverted) for bit in sent)
        head = target[:extra]
        start = received.find(head)
        while start >= 0:
            if received[start:] == target[:len(received) - start]:
                return start + 1, inverted
            start = received.find(head, start + 1)
    return None


# CHAIN LAYOUT
def read_layout(text):
    """Chain index to (partition, clock port) from entries FIRST[-LAST]:PARTITION:CLOCK."""
    layout = {}
    for entry in text.split():
        match = re.fullmatch(r"(\d+)(?:-(\d+))?:([\w]+):(\w+)", entry)
        if not match:
            raise CheckError(f"chain layout entry {entry!r} is not FIRST[-LAST]:PARTITION:CLOCK")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for index in range(first, last + 1):
            if index in layout:
                raise CheckError(f"chain layout names chain {index} twice")
            layout[index] = (match.group(3), match.group(4))
    if sorted(layout) != list(range(len(layout))):
        raise CheckError("chain layout does not number its chains from 0 without a gap")
    return layout


def places_of(flops):
    return sorted({leaf.name.split("/")[0] if "/" in leaf.name else "top" for leaf in flops})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="cell table from liberty_cells.py")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--model", dest="models", action="append", default=[])
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--netlist", dest="netlists", action="append", required=True)
    parser.add_argument("--chains", default="", help="expected layout, FIRST[-LAST]:PARTITION:CLOCK entries")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        failures = check(arguments)
    except (CheckError, NetlistError, OSError) as error:
        print(f"FAIL {level}: {error}")
        print(f"SCAN_SHIFT FAIL {level}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {level}: internal error {type(error).__name__}: {error}")
        print(f"SCAN_SHIFT FAIL {level}")
        raise
    if failures:
        print(f"SCAN_SHIFT FAIL {level}: {failures} failures")
        sys.exit(1)


def check(arguments):
    level = arguments.level
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    layout = read_layout(arguments.chains)

    # NETLISTS
    with open(arguments.cells) as stream:
        cells = json.load(stream)
    models = read_model_ports(arguments.models)
    design = Design(read_modules(arguments.netlists), arguments.top, cells, models)
    if "scan_in" not in design.top.directions or "scan_out" not in design.top.directions:
        raise CheckError(f"{arguments.top} has no scan_in or scan_out port")
    width = len(design.top.bits("scan_out"))
    if len(design.top.bits("scan_in")) != width:
        raise CheckError("scan_in and scan_out differ in width")
    scan_flops = [leaf for leaf in design.leaves if cells.get(leaf.cell, {}).get("scan")]
    plain_flops = [leaf for leaf in design.leaves if cells.get(leaf.cell, {}).get("kind") in ("flop", "latch")
                   and not cells[leaf.cell].get("scan")]
    print(f"{level}: {len(design.leaves)} cells, {len(scan_flops)} scan flops, {width} chains "
          f"({time.time() - started:.1f} s to read)")

    # TRACE
    failures = 0
    if layout and len(layout) != width:
        print(f"FAIL {level}: {width} chains, the chain layout has {len(layout)}")
        failures += 1
    chains = {}
    reasons = {index: [] for index in range(width)}
    owner = {}
    for index in range(width):
        try:
            flops, polarity = trace_chain(design, index)
        except CheckError as error:
            reasons[index].append(f"cannot trace: {error}")
            continue
        if not flops:
            reasons[index].append("no scan flops between scan_in and scan_out")
            continue
        chains[index] = (flops, polarity)
        for leaf in flops:
            if leaf.name in owner:
                reasons[index].append(f"{leaf.name} is also in chain {owner[leaf.name]}")
            owner[leaf.name] = index

    # CLOCKS AND RESET STAGES
    cache = {}
    clocks = {}
    for index, (flops, _) in chains.items():
        sources = set()
        for leaf in flops:
            info = cells[leaf.cell]
            port, inverted, error = clock_source(design, leaf, info["clock"], cache)
            if error:
                reasons[index].append(f"clock of {leaf.name} not traced to a port: {error}")
                continue
            if inverted != (info["edge"] == "negedge"):
                reasons[index].append(f"{leaf.name} shifts on the falling edge of {port}")
            sources.add(port)
        clocks[index] = sources
        if len(sources) > 1:
            reasons[index].append("mixes flops of " + " and ".join(sorted(sources)))

    first_stages = reset_first_stages(design, scan_flops)
    for name, (port, second) in sorted(first_stages.items()):
        print(f"{level}: {name} is the first stage of the {port} synchronizer (second {second})")
    for index, (flops, _) in chains.items():
        if flops[-1].name in first_stages:
            reasons[index].append(f"ends on {flops[-1].name}, the first stage of a reset synchronizer")

    loose = [leaf.name for leaf in scan_flops if leaf.name not in owner]
    for name in loose[:20]:
        print(f"FAIL {level}: scan flop {name} is in no chain")
    if len(loose) > 20:
        print(f"FAIL {level}: {len(loose) - 20} more scan flops are in no chain")
    for name in [leaf.name for leaf in plain_flops][:20]:
        print(f"FAIL {level}: {name} is a storage cell without scan")
    failures += bool(loose) + bool(plain_flops)
    print(f"{level}: traced {sum(len(flops) for flops, _ in chains.values())} flops in {len(chains)} chains "
          f"({time.time() - started:.1f} s)")

    with open(os.path.join(arguments.work, "chains.txt"), "w") as stream:
        for index, (flops, polarity) in sorted(chains.items()):
            stream.write(f"chain {index} length {len(flops)} {'inverted' if polarity else 'true'}\n")
            stream.writelines(f"  {leaf.name}\n" for leaf in flops)

    # LAYOUT
    # Each chain must lie in the partition and on the clock port that the layout gives its index.
    for index, (flops, _) in chains.items():
        if not layout:
            break
        if index not in layout:
            reasons[index].append("has no place in the chain layout")
            continue
        place, clock = layout[index]
        places = places_of(flops)
        if places != [place]:
            reasons[index].append(f"holds flops of {','.join(places)}, where the layout puts it in {place}")
        if clocks.get(index) and clocks[index] != {clock}:
            reasons[index].append(f"shifts on {'+'.join(sorted(clocks[index]))}, where the layout puts it on {clock}")

    # SIMULATION
    observed = {}
    if chains:
        observed = simulate(arguments, design, chains, clocks, width)
    for index in range(width):
        if index in chains and index in observed:
            flops, polarity = chains[index]
            received, sent = observed[index]
            length = len(flops)
            expected = "".join(str(int(bit) ^ polarity) for bit in sent[:len(received) - length + 1])
            if received[length - 1:] != expected:
                found = observed_shift(sent, received, EXTRA_CYCLES // 2)
                if found:
                    actual = f"arrives after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
                else:
                    actual = "matches no shift length"
                reasons[index].append(f"output does not match: expected after {length} cycles, "
                                      f"{'inverted' if polarity else 'true'}; the pattern {actual}")

    # REPORT
    for index in range(width):
        flops, polarity = chains.get(index, ([], 0))
        clock = "+".join(sorted(clocks.get(index, []))) or "-"
        places = places_of(flops)
        where = f"  in {','.join(places)}" if len(places) and places != ["top"] else ""
        verdict = "FAIL" if reasons[index] else "PASS"
        line = f"{level}  chain {index:2d}  length {len(flops):5d}  {clock:8s} {verdict}"
        print(line + (f"  {reasons[index][0]}" if reasons[index] else "") + where)
        for reason in reasons[index][1:4]:
            print(f"FAIL {level}: chain {index}: {reason}")
        failures += bool(reasons[index])
    print(f"{level}: done in {time.time() - started:.1f} s")
    if not failures:
        print(f"SCAN_SHIFT PASS {level}: {len(chains)} chains, {len(owner)} scan flops")
    return failures


def simulate(arguments, design, chains, clocks, width):
    work = arguments.work
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(width * 7919 + longest)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(os.path.join(work, "patterns.mem"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")

    clock_ports = set().union(*clocks.values()) if clocks else set()
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(design, testbench, width, cycles, clock_ports)

    physical = os.path.join(work, "physical_cells.v")
    with open(physical, "w") as stream:
        for cell in sorted(design.physical):
            stream.write(f"module {cell};\nendmodule\n")

    started = time.time()
    objects = os.path.abspath(os.path.join(work, "obj"))
    command = [arguments.verilator, "--binary", "--timing", "-j", arguments.jobs,
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--Mdir", objects, "-o", "scan_shift_sim",
               # The shift touches a few thousand flops, so compile time outweighs run time.
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               arguments.cell_models, physical] + arguments.models + arguments.netlists + [testbench]
    run(command, os.path.join(work, "verilator.log"))
    built = time.time()
    result = os.path.join(work, "scan_out.txt")
    if os.path.exists(result):
        os.remove(result)
    run([os.path.join(objects, "scan_shift_sim")], os.path.join(work, "simulation.log"), cwd=work)
    print(f"{arguments.level}: Verilator build {built - started:.1f} s, {cycles} shift cycles "
          f"{time.time() - built:.1f} s")

    with open(result) as stream:
        lines = stream.read().split()
    if len(lines) != cycles or any(len(line) != width or set(line) - set("01") for line in lines):
        raise CheckError(f"{result} holds {len(lines)} lines, not {cycles} of {width} bits")
    observed = {}
    for index in chains:
        received = "".join(line[width - 1 - index] for line in lines)
        observed[index] = (received, streams[index])
    return observed


if __name__ == "__main__":
    main()
