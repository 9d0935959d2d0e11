#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import threading
import tomllib
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


class CheckError(Exception):
    pass


class Result:
    def __init__(self, name):
        self.name = name
        self.failed = False

    def item(self, label, text, passed):
        print(f"{label:<22} {text:<72}  {'PASS' if passed else 'FAIL'}")
        self.failed = self.failed or not passed

    def verdict(self):
        print(f"{self.name} {'FAIL' if self.failed else 'PASS'}")
        return 1 if self.failed else 0


def pairs(values, what):
    found = {}
    for value in values or []:
        key, sep, path = value.partition("=")
        if not sep or not key or not path:
            raise CheckError(f"{what} '{value}' is not LEVEL=PATH")
        found[key] = Path(path)
    return found


def require(paths, result=None):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing and result:
        for path in missing:
            result.item("missing", path, False)
        raise CheckError(f"{len(missing)} input files missing")
    if missing:
        raise CheckError("missing: " + ", ".join(missing))


class Session(threading.Thread):
    """A tool run in a thread of its own, which keeps its error for the caller."""

    def __init__(self, command, log, timeout, env):
        super().__init__()
        self.arguments = (command, log, timeout, env)
        self.error = None

    def run(self):
        try:
            run(*self.arguments)
        except CheckError as error:
            self.error = str(error)


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=None if env is None else {**os.environ, **env})
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, log {log}")
    except OSError as error:
        raise CheckError(f"{command[0]} could not start: {error}")
    if done.returncode != 0:
        raise CheckError(f"{command[0]} exited with {done.returncode}, log {log}")


# ORFS VARIABLES
def orfs_variables(flow_home, config, names, work):
    command = ["make", "--no-print-directory", "-s", "-C", str(flow_home),
               f"DESIGN_CONFIG={Path(config).resolve()}", f"WORK_HOME={Path(work).resolve()}"]
    command += [f"print-{name}" for name in names]
    env = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    done = subprocess.run(command, capture_output=True, text=True, env=env, timeout=120)
    if done.returncode != 0:
        raise CheckError(f"ORFS could not print {' '.join(names)} for {config}: {done.stderr.strip()}")
    found = {}
    for line in done.stdout.splitlines():
        match = re.fullmatch(r"([A-Z_]+): ?(.*)", line)
        if not match or match.group(1) not in names:
            raise CheckError(f"unparsed line from ORFS: {line!r}")
        found[match.group(1)] = match.group(2).split()
    for name in names:
        if not found.get(name):
            raise CheckError(f"ORFS gives no {name} for {config}")
    return found


def corner_libraries(args):
    slow, fast = [], []
    for config in args.lib_config:
        found = orfs_variables(args.flow_home, config, ["SLOW_LIB_FILES", "FAST_LIB_FILES"], args.work / "orfs")
        slow += [path for path in found["SLOW_LIB_FILES"] if path not in slow]
        fast += [path for path in found["FAST_LIB_FILES"] if path not in fast]
    levels = [args.top] + args.level
    for path in slow + fast:
        if any(Path(path).name.startswith(level) for level in levels):
            raise CheckError(f"{path} is a partition's Liberty view; the partitions must come from their netlists")
    require(slow + fast)
    return slow, fast


# FLAT SESSION
def flat_session(args, result):
    netlists = pairs(args.netlist, "--netlist")
    parasitics = {} if args.no_parasitics else pairs(args.spef, "--spef")
    levels = [args.top] + args.level
    for level in levels:
        if level not in netlists:
            raise CheckError(f"no netlist given for {level}")
        if not args.no_parasitics and level not in parasitics:
            raise CheckError(f"no SPEF given for {level}")
    inputs = [*netlists.values(), *parasitics.values(), args.sdc]
    require(inputs, result)
    args.work.mkdir(parents=True, exist_ok=True)
    slow, fast = corner_libraries(args)

    script = SCRIPTS / "flat_timing.tcl"
    stamp = {
        "script": hashlib.sha256(script.read_bytes()).hexdigest(),
        "top": args.top,
        "libraries": [slow, fast],
        "files": {str(path): [path.stat().st_size, path.stat().st_mtime_ns] for path in inputs},
    }
    figures = args.work / "figures.txt"
    stamp_file = args.work / "inputs.json"
    if figures.is_file() and stamp_file.is_file() and json.loads(stamp_file.read_text()) == stamp:
        return figures, "reused"

    stamp_file.unlink(missing_ok=True)
    figures.unlink(missing_ok=True)

    # One session a corner, side by side, each with its own figures and log.
    sessions = {}
    for corner, libraries in (("ss", slow), ("ff", fast)):
        corner_figures = args.work / f"figures_{corner}.txt"
        corner_figures.unlink(missing_ok=True)
        env = {
            "FLAT_CORNER": corner,
            "FLAT_THREADS": str(args.threads),
            "FLAT_FIGURES": str(corner_figures),
            "FLAT_TOP": args.top,
            "FLAT_NETLISTS": " ".join(str(netlists[level]) for level in levels),
            "FLAT_LIBS": " ".join(libraries),
            "FLAT_SPEF": " ".join(f"{level} {path}" for level, path in parasitics.items()),
            "FLAT_SDC": str(args.sdc),
        }
        log = args.work / f"sta_{corner}.log"
        sessions[corner] = (corner_figures, log, Session(
            ["sta", "-no_init", "-no_splash", "-exit", str(script)], log, args.timeout, env))
    for _, _, session in sessions.values():
        session.start()
    for _, _, session in sessions.values():
        session.join()
    for corner, (corner_figures, log, session) in sessions.items():
        if session.error:
            raise CheckError(session.error)
        if not corner_figures.is_file():
            raise CheckError(f"sta wrote no figures at {corner}, log {log}")

    # The netlist lines of both sessions must agree, and each keeps its own corner's lines.
    shared = [[line for line in path.read_text().splitlines() if line.split(" ", 1)[0] in ("cells", "parasitics")]
              for path, _, _ in sessions.values()]
    if shared[0] != shared[1]:
        raise CheckError(f"the sessions at ss and ff linked different designs, logs in {args.work}")
    lines = shared[0]
    for path, _, _ in sessions.values():
        lines += [line for line in path.read_text().splitlines() if line.split(" ", 1)[0] not in ("cells", "parasitics")]
    figures.write_text("\n".join(lines) + "\n")
    stamp_file.write_text(json.dumps(stamp))
    return figures, "run"


def read_figures(path):
    figures = {"cells": None, "parasitics": [], "setup": None, "hold": None, "unannotated": {},
               "arrival": [], "unclocked": []}
    number = r"(-?\d+(?:\.\d+)?)"
    for line in Path(path).read_text().splitlines():
        if match := re.fullmatch(r"cells (\d+) (\d+)", line):
            figures["cells"] = (int(match.group(1)), int(match.group(2)))
        elif match := re.fullmatch(r"parasitics (\S+)(?: (\S+))?", line):
            figures["parasitics"].append(match.groups())
        elif match := re.fullmatch(rf"setup ss {number} {number} (\S+) (\S+)", line):
            figures["setup"] = (float(match.group(1)), float(match.group(2)), match.group(3), match.group(4))
        elif match := re.fullmatch(rf"hold ff {number} (\S+) (\S+)", line):
            figures["hold"] = (float(match.group(1)), match.group(2), match.group(3))
        elif match := re.fullmatch(r"unannotated (ss|ff) (\d+) (\d+)", line):
            figures["unannotated"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := re.fullmatch(rf"arrival (ss|ff) (\S+) (\S+) (\S+) {number}", line):
            figures["arrival"].append((match.group(1), match.group(2), match.group(3), match.group(4),
                                       float(match.group(5))))
        elif match := re.fullmatch(r"unclocked (ss|ff) (\S+) (\S+)", line):
            figures["unclocked"].append(match.groups())
        else:
            raise CheckError(f"unparsed line in {path}: {line!r}")
    for key in ("cells", "setup", "hold"):
        if figures[key] is None:
            raise CheckError(f"{path} has no {key} figure")
    if sorted(figures["unannotated"]) != ["ff", "ss"]:
        raise CheckError(f"{path} lacks the annotation count of a corner")
    return figures


def flat_timing(args, result):
    path, how = flat_session(args, result)
    figures = read_figures(path)
    leaves, copies = figures["cells"]
    result.item("session", f"{how}: {leaves:,} leaf cells, {copies} partition copies linked from netlists, "
                f"logs {args.work}/sta_ss.log and sta_ff.log", copies > 0)

    read = figures["parasitics"]
    if read == [("none", None)]:
        result.item("parasitics", "none read, so wires are left out (a trial run only)", False)
    else:
        result.item("parasitics", f"{len(read)} SPEF files read: "
                    + ", ".join(level if instance == level else f"{level} at {instance}" for level, instance in read),
                    True)
        for corner, (drivers, loaded) in sorted(figures["unannotated"].items(), reverse=True):
            result.item(f"annotation {corner}", f"{loaded} loaded nets without parasitics ({drivers - loaded} "
                        f"unannotated drivers have no load, {args.work / f'annotation_{corner}.rpt'})", loaded == 0)

    worst, total, start, end = figures["setup"]
    result.item("setup ss", f"WNS {worst:+.1f} ps, TNS {total:.1f} ps, worst {start} -> {end}", worst >= 0)
    worst, start, end = figures["hold"]
    result.item("hold ff", f"WNS {worst:+.1f} ps, worst {start} -> {end}", worst >= 0)


def port_skew(args, result):
    path, how = flat_session(args, result)
    figures = read_figures(path)
    result.item("session", f"{how}: {len(figures['arrival']) // 2:,} registers on port paths, logs {args.work}/sta_ss.log and sta_ff.log",
                True)
    if figures["parasitics"] == [("none", None)]:
        result.item("parasitics", "none read, so wires are left out (a trial run only)", False)
    for corner, level, pin in figures["unclocked"]:
        result.item(f"{level} {corner}", f"{pin} has no propagated rising clock arrival", False)
    if not figures["arrival"]:
        result.item("registers", f"no register found on a port path, figures {path}", False)
        return

    # Each register against the mean of its clock over every level, at each corner.
    order = [args.top] + args.level
    for corner in ("ss", "ff"):
        arrivals = [row for row in figures["arrival"] if row[0] == corner]
        for clock in sorted({row[1] for row in arrivals}):
            rows = [row for row in arrivals if row[1] == clock]
            mean = sum(row[4] for row in rows) / len(rows)
            present = {row[2] for row in rows}
            for level in [level for level in order if level in present] + sorted(present - set(order)):
                times = [row for row in rows if row[2] == level]
                level_mean = sum(row[4] for row in times) / len(times)
                furthest = max(times, key=lambda row: abs(row[4] - mean))
                off = furthest[4] - mean
                result.item(f"{level} {corner} {clock}",
                            f"{len(times):,} registers, mean {level_mean:.1f} ps, range {min(r[4] for r in times):.1f} "
                            f"to {max(r[4] for r in times):.1f} ps, furthest {off:+.1f} ps from {mean:.1f} ({furthest[3]})",
                            abs(off) <= args.limit_ps)


# STRUCTURAL VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:=\#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


def tokens(path):
    text = Path(path).read_text()
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind, value = match.lastgroup, match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def netlist_modules(path):
    """{module: [(cell, instance)]} of a structural netlist."""
    modules = {}
    stream = list(tokens(path))
    index = 0

    def take(kinds, what):
        nonlocal index
        if index >= len(stream):
            raise CheckError(f"{path}: ends inside {what}")
        kind, value, line = stream[index]
        if kinds and kind not in kinds and value not in kinds:
            raise CheckError(f"{path}:{line}: unparsed {what} at {value!r}")
        index += 1
        return value, line

    def skip_to(mark, what):
        depth = 0
        while True:
            value, _ = take(None, what)
            if value == mark and depth == 0:
                return
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1

    while index < len(stream):
        value, line = take(("module",), "statement outside a module")
        name, _ = take(("word", "escaped"), "module name")
        skip_to(";", "module header")
        cells = modules.setdefault(name, [])
        while True:
            value, line = take(("word", "escaped"), "statement")
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                skip_to(";", value)
                continue
            cell = value
            if stream[index][1] == "#":
                take(("#",), "parameters")
                take(("(",), "parameters")
                skip_to(")", "parameters")
            instance, _ = take(("word", "escaped"), f"instance of {cell}")
            take(("(",), f"connections of {instance}")
            skip_to(")", f"connections of {instance}")
            take((";",), f"end of {instance}")
            cells.append((cell, instance))
    return modules


STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)")
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")


def slvt_share(args, result):
    netlists = pairs(args.netlist, "--netlist")
    if not netlists:
        raise CheckError("no netlist given")
    for level, path in netlists.items():
        if not path.is_file():
            result.item(level, f"missing: {path}", False)
            continue
        modules = netlist_modules(path)
        if list(modules) != [level]:
            result.item(level, f"{path} defines {', '.join(modules) or 'no module'}, expected exactly {level}", False)
            continue
        counted = slvt = left_out = 0
        others = {}
        for cell, _ in modules[level]:
            match = STANDARD_CELL.fullmatch(cell)
            if not match:
                others[cell] = others.get(cell, 0) + 1
            elif cell.startswith(LEFT_OUT):
                left_out += 1
            else:
                counted += 1
                slvt += match.group(1) == "SL"
        if not counted:
            result.item(level, f"no standard cells in {path}", False)
            continue
        share = 100.0 * slvt / counted
        own = "own " if level == args.top else ""
        blocks = ", ".join(f"{count} {cell}" for cell, count in sorted(others.items()))
        result.item(level, f"{slvt:,} of {counted:,} {own}cells SLVT, {share:.1f}% (limit {args.limit_pct:g}%); "
                    f"{left_out} tie, tap or filler cells left out" + (f"; not counted: {blocks}" if blocks else ""),
                    share <= args.limit_pct)


# UTILIZATION
def measure_area(args, level, stage, odb):
    args.work.mkdir(parents=True, exist_ok=True)
    figures = args.work / f"{level}_{stage}.txt"
    figures.unlink(missing_ok=True)
    env = {"AREA_ODB": str(odb), "AREA_LEVEL": level, "AREA_STAGE": stage, "AREA_FIGURES": str(figures)}
    run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", str(SCRIPTS / "area.tcl")],
        args.work / f"{level}_{stage}.log", args.timeout, env)
    return figures.read_text()


def read_areas(text, source):
    areas = {}
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"area (\S+) (floorplan|routed) core ([\d.]+) cells ([\d.]+) macros ([\d.]+)", line)
        if not match:
            raise CheckError(f"unparsed line in {source}: {line!r}")
        level, stage, core, cells, macros = match.groups()
        if float(core) <= 0:
            raise CheckError(f"{level} {stage}: core area {core} in {source}")
        areas[(level, stage)] = (float(core), float(cells), float(macros))
    return areas


def utilization(args, result):
    databases = {("floorplan", key): path for key, path in pairs(args.floorplan, "--floorplan").items()}
    databases.update({("routed", key): path for key, path in pairs(args.routed, "--routed").items()})
    areas = {}
    if args.figures:
        require([args.figures])
        areas = read_areas(args.figures.read_text(), args.figures)
    for (stage, level), odb in databases.items():
        if odb.is_file():
            areas.update(read_areas(measure_area(args, level, stage, odb), odb))

    levels = sorted({level for level, _ in areas} | {level for _, level in databases})
    for level in levels:
        for stage in ("floorplan", "routed"):
            if (level, stage) not in areas:
                odb = databases.get((stage, level))
                result.item(f"{level} {stage}", f"missing: {odb}" if odb else "no database or figures given", False)
                continue
            core, cells, macros = areas[(level, stage)]
            share = 100.0 * (cells + macros) / core
            text = (f"{share:.1f}%, start {args.start_pct:g}%: {cells:,.0f} um2 cells (no taps, fill or decaps) "
                    f"and {macros:,.0f} um2 macros over {core:,.0f} um2 core")
            if stage == "floorplan":
                result.item(f"{level} {stage}", text + f", allowed {args.low_pct:g}% to {args.high_pct:g}%",
                            args.low_pct <= share <= args.high_pct)
            else:
                result.item(f"{level} {stage}", text, True)


# IR DROP
def ir_share(args, level, result):
    run = level + args.run_suffix
    path = args.reports / run / "report.json"
    if not path.is_file():
        result.item(level, f"missing: {path}", False)
        return None
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if report.get("name") != run:
        result.item(level, f"{path} reports {report.get('name')!r}, not {run}", False)
        return None
    if "ir" not in report.get("checks", {}):
        how = "was not run" if "ir" in report.get("not_run", []) else "is missing"
        result.item(level, f"the ir check {how} in {path}", False)
        return None
    value = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        result.item(level, f"no ir_drop_pct figure in {path}", False)
        return None
    return float(value)


def ir_limit(args, level):
    path = args.limits / f"{level}.limits.toml"
    require([path])
    with open(path, "rb") as file:
        limit = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)) or isinstance(limit, bool):
        raise CheckError(f"{path} sets no [limits] ir_drop_pct")
    return float(limit)


def ir_sum(args, result):
    shares = {}
    for level in args.partition + [args.top]:
        share = ir_share(args, level, result)
        if share is None:
            continue
        limit = ir_limit(args, level)
        shares[level] = share
        result.item(level, f"static drop {share:.2f}% of the supply (at most {limit:g}%)", share <= limit)
    partitions = [level for level in args.partition if level in shares]
    if len(partitions) != len(args.partition) or args.top not in shares:
        result.item("sum", "not formed: a level's figure is missing", False)
        return
    worst = max(partitions, key=lambda level: shares[level])
    total = shares[worst] + shares[args.top]
    result.item("sum", f"{shares[worst]:.2f}% ({worst}) + {shares[args.top]:.2f}% ({args.top}) = {total:.2f}%, "
                f"budget {args.budget_pct:g}% per rail", total < args.budget_pct)


# PLACED VIEWS
def placed_views(args):
    databases = pairs(args.odb, "--odb")
    configs = pairs(args.config, "--config")
    require(list(databases.values()) + list(configs.values()))
    args.work.mkdir(parents=True, exist_ok=True)
    for level, odb in databases.items():
        found = orfs_variables(args.flow_home, configs[level], ["SLOW_LIB_FILES", "PLATFORM_DIR"], args.work / "orfs")
        env = {"PHYSICAL_ODB": str(odb), "PHYSICAL_LIBS": " ".join(found["SLOW_LIB_FILES"]),
               "PLATFORM_DIR": found["PLATFORM_DIR"][0],
               "PHYSICAL_NETLIST": str(args.work / f"{level}.v"), "PHYSICAL_SPEF": str(args.work / f"{level}.spef")}
        run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
             str(SCRIPTS / "placed_views.tcl")], args.work / f"{level}.log", args.timeout, env)
        print(f"{level}: {args.work / (level + '.v')} and {args.work / (level + '.spef')} from {odb}")


def main():
    parser = argparse.ArgumentParser(prog="physical.py")
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command, name):
        command.set_defaults(name=name)
        command.add_argument("--work", type=Path, required=True)
        command.add_argument("--threads", type=int, default=2)
        command.add_argument("--timeout", type=int, default=3600)

    for command, name in (("flat-timing", "FLAT_TIMING"), ("port-skew", "PORT_SKEW")):
        flat = commands.add_parser(command)
        common(flat, name)
        flat.add_argument("--flow-home", type=Path, required=True)
        flat.add_argument("--top", required=True)
        flat.add_argument("--level", action="append", default=[])
        flat.add_argument("--lib-config", action="append", required=True)
        flat.add_argument("--netlist", action="append")
        flat.add_argument("--spef", action="append")
        flat.add_argument("--no-parasitics", action="store_true")
        flat.add_argument("--sdc", type=Path, required=True)
        if command == "port-skew":
            flat.add_argument("--limit-ps", type=float, required=True)

    slvt = commands.add_parser("slvt-share")
    slvt.set_defaults(name="SLVT_SHARE")
    slvt.add_argument("--top")
    slvt.add_argument("--netlist", action="append")
    slvt.add_argument("--limit-pct", type=float, required=True)

    area = commands.add_parser("utilization")
    common(area, "UTILIZATION")
    area.add_argument("--floorplan", action="append")
    area.add_argument("--routed", action="append")
    area.add_argument("--figures", type=Path)
    area.add_argument("--start-pct", type=float, required=True)
    area.add_argument("--low-pct", type=float, required=True)
    area.add_argument("--high-pct", type=float, required=True)

    ir = commands.add_parser("ir-sum")
    ir.set_defaults(name="IR_SUM")
    ir.add_argument("--reports", type=Path, required=True)
    ir.add_argument("--run-suffix", default="")
    ir.add_argument("--limits", type=Path, required=True)
    ir.add_argument("--partition", action="append", required=True)
    ir.add_argument("--top", required=True)
    ir.add_argument("--budget-pct", type=float, required=True)

    views = commands.add_parser("placed-views")
    common(views, "PLACED_VIEWS")
    views.add_argument("--flow-home", type=Path, required=True)
    views.add_argument("--odb", action="append", required=True)
    views.add_argument("--config", action="append", required=True)

    args = parser.parse_args()
    checks = {"flat-timing": flat_timing, "port-skew": port_skew, "slvt-share": slvt_share,
              "utilization": utilization, "ir-sum": ir_sum}
    if args.command == "placed-views":
        try:
            placed_views(args)
        except CheckError as error:
            print(f"error: {error}")
            return 1
        return 0

    result = Result(args.name)
    try:
        checks[args.command](args, result)
    except (CheckError, OSError) as error:
        result.item("error", str(error), False)
    except Exception as error:
        result.item("error", f"{type(error).__name__}: {error}", False)
    return result.verdict()


if __name__ == "__main__":
    sys.exit(main())
