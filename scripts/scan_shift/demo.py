#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, read_model_ports, read_modules  # noqa: E402
from scan_shift import trace_chain  # noqa: E402


def written_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(written_name(name)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"SCAN_SHIFT_DEMO FAIL: cannot find {name} in the netlist")
    return match.end(), text.index(");", match.end())


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    return match.group(1)


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise SystemExit(f"SCAN_SHIFT_DEMO FAIL: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout)
    print(result.stdout, end="")
    return result.returncode, result.stdout.splitlines()


def expect(lines, patterns, returncode, label):
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    if returncode == 0:
        missing.insert(0, "a non-zero exit")
    for pattern in missing:
        print(f"SCAN_SHIFT_DEMO FAIL: {label}: expected '{pattern}'")
    return not missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--chains", required=True, help="chain layout of the bank")
    parser.add_argument("check", nargs="+")
    arguments = parser.parse_args()
    check = arguments.check
    cells_path = check[check.index("--cells") + 1]
    models = [check[index + 1] for index, word in enumerate(check) if word == "--model"]
    os.makedirs(arguments.work, exist_ok=True)

    # BROKEN BANK
    # Chain 0 skips one flop, so that flop is in no chain. Chain 2 keeps its wiring, but one flop has
    # SE tied low and captures D, which only the simulation can see. Chain 1 must still pass.
    with open(cells_path) as stream:
        cells = json.load(stream)
    design = Design(read_modules([arguments.netlist]), "wsu_bank", cells, read_model_ports(models))
    skipped_chain, _ = trace_chain(design, 0)
    capturing_chain, _ = trace_chain(design, 2)
    middle = len(skipped_chain) // 2
    skipped = skipped_chain[middle - 1].name
    follower = skipped_chain[middle].name
    capturing = capturing_chain[len(capturing_chain) // 2].name

    with open(arguments.netlist) as stream:
        text = stream.read()
    text = set_pin(text, follower, "SI", pin_text(text, skipped, "SI"))
    text = set_pin(text, capturing, "SE", "1'b0")
    broken = os.path.join(arguments.work, "wsu_bank_broken.v")
    with open(broken, "w") as stream:
        stream.write(text)
    print(f"demo: chain 0 of wsu_bank now skips {skipped}, and {capturing} on chain 2 has SE tied low")

    returncode, lines = run(check + ["--level", "wsu_bank", "--top", "wsu_bank", "--netlist", broken,
                                     "--chains", arguments.chains, "--work", os.path.join(arguments.work, "wsu_bank")],
                            os.path.join(arguments.work, "wsu_bank.log"))
    passed = expect(lines, [
        r"^FAIL wsu_bank: scan flop " + re.escape(skipped) + " is in no chain$",
        rf"^wsu_bank  chain  0  length +{len(skipped_chain) - 1}  clk +PASS",
        r"^wsu_bank  chain  1  .* PASS",
        rf"^wsu_bank  chain  2  length +{len(capturing_chain)}  clk +FAIL  output does not match",
        r"^SCAN_SHIFT FAIL wsu_bank",
    ], returncode, "broken wsu_bank")

    # SMALL CASES
    # Each case lists the lines it must print after '// expect ' in its own netlist, and may give its
    # chain layout after '// chains '.
    for path in sorted(os.listdir(arguments.cases)):
        if not path.endswith(".v"):
            continue
        source = os.path.join(arguments.cases, path)
        name = path[:-2]
        with open(source) as stream:
            text = stream.read()
        patterns = re.findall(r"^// expect (.*)$", text, re.M)
        layout = re.findall(r"^// chains (.*)$", text, re.M)
        top = re.findall(r"^module (\w+)", text, re.M)[-1]
        if not patterns:
            print(f"SCAN_SHIFT_DEMO FAIL: {source} lists no expected lines")
            passed = False
            continue
        options = ["--chains", " ".join(layout)] if layout else []
        returncode, lines = run(check + options + ["--level", name, "--top", top, "--netlist", source,
                                                   "--work", os.path.join(arguments.work, name)],
                                os.path.join(arguments.work, name + ".log"))
        passed &= expect(lines, patterns, returncode, name)

    if not passed:
        print("SCAN_SHIFT_DEMO FAIL")
        sys.exit(1)
    print("SCAN_SHIFT_DEMO PASS: the check failed on every break for the expected reason")


if __name__ == "__main__":
    main()
