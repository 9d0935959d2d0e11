#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS.parent / "physical"))
from physical import CheckError, orfs_variables
FOLDERS = ["wsu_bank", "wsu_ingress", "wsu_top", "wsu_bank-eco833", "wsu_ingress-eco833", "wsu_top-eco833"]
PARTITIONS = ["wsu_bank", "wsu_ingress"]
MODES = ["func", "shift"]
CORNERS = {"slow": "WC", "fast": "BC", "typical": "TC"}
SCAN_PAIRS = {"wsu_bank": 3, "wsu_ingress": 3, "wsu_top": 19}

# Setup at SS and hold at FF, each mode in a session of its own.
CHECKS = [("setup", "slow", "max"), ("hold", "fast", "min")]


class ReadbackError(Exception):
    pass


def level_of(folder):
    return folder.split("-")[0]


def revision_of(folder):
    return folder[len(level_of(folder)):]


def required_files(folder):
    level = level_of(folder)
    names = [f"{level}.{kind}" for kind in ("odb", "gds", "v", "spef", "lef")]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    return names


# PLATFORM FILES
def platform_files(args):
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "WSU_MACRO_LEFS", "WSU_MACRO_LIBS"]
    names += [f"{tag}_NLDM_LIB_FILES" for tag in CORNERS.values()]
    merged = {}
    for config in args.lib_config:
        found = orfs_variables(args.flow_home, config, names, args.work / "orfs")
        for name, paths in found.items():
            merged.setdefault(name, [])
            merged[name] += [path for path in paths if path not in merged[name]]
    if len(merged["TECH_LEF"]) != 1:
        raise ReadbackError(f"the configurations name {len(merged['TECH_LEF'])} technology LEFs")
    platform = {
        "tech_lef": merged["TECH_LEF"][0],
        "cell_lefs": merged["SC_LEF"] + [path for path in merged["ADDITIONAL_LEFS"]
                                         if path not in merged["WSU_MACRO_LEFS"] and path not in merged["SC_LEF"]],
        "sram_lefs": merged["WSU_MACRO_LEFS"],
        "sram_libs": merged["WSU_MACRO_LIBS"],
        "libs": {corner: merged[f"{tag}_NLDM_LIB_FILES"] for corner, tag in CORNERS.items()},
    }
    every = [platform["tech_lef"], *platform["cell_lefs"], *platform["sram_lefs"], *platform["sram_libs"]]
    every += [path for paths in platform["libs"].values() for path in paths]
    missing = [path for path in every if not Path(path).is_file()]
    if missing:
        raise ReadbackError("platform files missing: " + ", ".join(missing))
    return platform


# CHECKSUMS
def checksums(handoff):
    sums = handoff / "SHA256SUMS"
    if not sums.is_file():
        return [f"no SHA256SUMS in {handoff}"], 0
    problems = []
    listed = set()
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](.+)", line)
        if not match:
            problems.append(f"SHA256SUMS line {number} unparsed: {line!r}")
            continue
        name = os.path.normpath(match.group(2))
        listed.add(name)
        path = handoff / name
        if not path.is_file():
            problems.append(f"listed but missing: {name}")
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != match.group(1):
            problems.append(f"checksum mismatch: {name}")
    present = {os.path.normpath(str(path.relative_to(handoff))) for path in handoff.rglob("*") if path.is_file()}
    for name in sorted(present - listed - {"SHA256SUMS"}):
        problems.append(f"not listed in SHA256SUMS: {name}")
    return problems, len(listed)


# SESSIONS
class Session:
    def __init__(self, folder, step, command, script, env, log):
        self.folder, self.step = folder, step
        self.command = command + [str(SCRIPTS / script)]
        self.env, self.log = env, log
        self.status = None
        self.lines = []

    def run(self, timeout):
        try:
            with open(self.log, "w") as out:
                done = subprocess.run(self.command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                      env={**os.environ, **self.env})
            self.status = "exit 0" if done.returncode == 0 else f"exit {done.returncode}"
        except subprocess.TimeoutExpired:
            self.status = f"timed out after {timeout} s"
        except OSError as error:
            self.status = f"could not start: {error}"
        self.lines = self.log.read_text(errors="replace").splitlines() if self.log.is_file() else []
        return self

    def values(self, key):
        return [line.split()[2:] for line in self.lines if line.startswith(f"READBACK {key} ") or line == f"READBACK {key}"]


def sessions_for(folder, args, platform, work):
    level = level_of(folder)
    root = args.handoff / folder
    partitions = [args.handoff / f"{part}{revision_of(folder)}" for part in PARTITIONS] if level == "wsu_top" else []
    sta = ["sta", "-no_init", "-no_splash", "-exit"]
    openroad = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit"]
    found = []

    found.append(Session(folder, "abstract", openroad, "abstract.tcl", {
        "READBACK_LEVEL": level,
        "READBACK_TECH_LEF": platform["tech_lef"],
        "READBACK_CELL_LEFS": " ".join(platform["cell_lefs"]),
        "READBACK_SRAM_LEFS": " ".join(platform["sram_lefs"]),
        "READBACK_PARTITION_LEFS": " ".join(str(path / f"{level_of(path.name)}.lef") for path in partitions),
        "READBACK_LEF": str(root / f"{level}.lef"),
    }, work / "abstract.log"))

    for mode in MODES:
        for check, corner, delay in CHECKS:
            stem = f"{check}_{corner}_{mode}"
            libs = platform["libs"][corner] + platform["sram_libs"]
            libs += [str(path / f"{level_of(path.name)}_{corner}.lib") for path in partitions]
            found.append(Session(folder, f"{mode} {check}", sta, "timing.tcl", {
                "READBACK_THREADS": str(args.threads),
                "READBACK_WORK": str(work),
                "READBACK_STEM": stem,
                "READBACK_LEVEL": level,
                "READBACK_LIBS": " ".join(libs),
                "READBACK_NETLIST": str(root / f"{level}.v"),
                "READBACK_SPEF": str(root / f"{level}.spef"),
                "READBACK_SDC": str(root / f"{level}.{mode}.sdc"),
                "READBACK_DELAY": delay,
            }, work / f"{stem}.log"))

    for corner in CORNERS:
        found.append(Session(folder, f"view {corner}", sta, "view.tcl", {
            "READBACK_LIB": str(root / f"{level}_{corner}.lib"),
            "READBACK_WORK": str(work),
        }, work / f"view_{corner}.log"))
    return found


# MESSAGES
# OpenROAD tags a message "[WARNING ODB-0394]", OpenSTA "Warning 1212: file line N, text" or
# "Error: 164 file line N, text".
TAGGED = re.compile(r"\[(WARNING|ERROR|CRITICAL)\s+([A-Z]+-\d+)\]\s*(.*)")
NUMBERED = re.compile(r"^(Warning|Error):?\s+(\d+):?\s+(.*)")
PLAIN = re.compile(r"\b(Warning|Error|WARNING|ERROR)\b")


def message(line):
    match = TAGGED.search(line)
    if match:
        kind = "error" if match.group(1) in ("ERROR", "CRITICAL") else "warning"
        return kind, match.group(2), match.group(3)
    match = NUMBERED.search(line)
    if match:
        return match.group(1).lower(), f"STA-{match.group(2)}", match.group(3)
    match = PLAIN.search(line)
    if match:
        return ("error" if match.group(1).lower() == "error" else "warning"), "untagged", line.strip()
    return None


def generic(text):
    text = re.sub(r"^\S+ line \d+, ", "", text)
    return re.sub(r"\d+(\.\d+)?", "N", text)


# FIGURES
def timing_figures(session, problems):
    slack = [line.split()[3] for line in session.lines if re.fullmatch(r"worst slack (max|min) \S+", line)]
    tns = [line.split()[2] for line in session.lines if re.fullmatch(r"tns (max|min) \S+", line)]
    if len(slack) != 1 or len(tns) != 1:
        problems.append(f"{session.step}: {len(slack)} worst slack and {len(tns)} TNS lines, expected one each")
        return None
    units = [line.split()[1] for line in session.lines if re.fullmatch(r"\s*time \S+", line)]
    if units != ["1ps"]:
        problems.append(f"{session.step}: time unit {' '.join(units) or 'not reported'}, where 1ps is expected")
        return None
    try:
        figure = {"slack": float(slack[0]), "tns": float(tns[0])}
    except ValueError:
        problems.append(f"{session.step}: slack {slack[0]!r} or TNS {tns[0]!r} unparsed")
        return None
    annotation = session.values("annotation")
    clocks = session.values("clocks")
    if len(annotation) != 1 or len(clocks) != 1:
        problems.append(f"{session.step}: no parasitic annotation or clock line")
        return None
    figure["unannotated"], figure["unannotated_loaded"] = int(annotation[0][0]), int(annotation[0][1])
    figure["clocks"], figure["ideal"] = int(clocks[0][0]), int(clocks[0][1])
    path = session.values("path")
    figure["path"] = " to ".join(path[0]) if path else "no path"
    if figure["slack"] < 0:
        problems.append(f"{session.step}: worst slack {figure['slack']:+.2f} ps")
    if figure["unannotated_loaded"]:
        problems.append(f"{session.step}: {figure['unannotated_loaded']} loaded drivers without parasitics")
    if figure["clocks"] == 0:
        problems.append(f"{session.step}: the SDC defines no clock")
    return figure


def header(path, names):
    opener = gzip.open if str(path).endswith(".gz") else open
    found = {}
    with opener(path, "rt", errors="replace") as file:
        for number, line in enumerate(file):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == len(names) or number > 2000:
                break
    return found


def view_figures(session, folder, corner, platform, args, problems):
    level = level_of(folder)
    view = session.values("view")
    arc = session.values("arc")
    cells = session.values("cells")
    if len(view) != 1 or len(arc) != 1 or cells != [["1"]]:
        problems.append(f"{session.step}: expected one cell, its pins and one arc")
        return None
    name, bits, buses, arcs = view[0]
    if name != level:
        problems.append(f"{session.step}: the view's cell is {name}, not {level}")
    if not arc[0]:
        problems.append(f"{session.step}: the view has no timing arc")

    # The view must carry the operating point of the Liberty it was timed with.
    names = ("nom_voltage", "nom_temperature")
    own = header(args.handoff / folder / f"{level}_{corner}.lib", names)
    cell_lib = next(path for path in platform["libs"][corner] if "_SEQ_" in path)
    kit = header(cell_lib, names)
    for key in names:
        if key not in own or key not in kit:
            problems.append(f"{session.step}: no {key} in the view or the platform Liberty")
        elif abs(own[key] - kit[key]) > 1e-6:
            problems.append(f"{session.step}: {key} {own[key]:g} where the platform's {corner} Liberty has {kit[key]:g}")
    return {"cell": name, "pins": int(bits), "buses": int(buses), "arcs": int(arcs), "arc": " ".join(arc[0]),
            "supplies": [" ".join(supply) for supply in session.values("supply")],
            "voltage": own.get("nom_voltage"), "temperature": own.get("nom_temperature")}


def abstract_figures(session, level, problems):
    found = session.values("abstract")
    if len(found) != 1 or len(found[0]) != 8:
        problems.append(f"{session.step}: no macro line")
        return None
    name, kind, width, height, pins, supplies, obstructions, bare = found[0]
    if kind != "BLOCK":
        problems.append(f"{session.step}: the macro's class is {kind}, not BLOCK")
    if int(bare):
        problems.append(f"{session.step}: {bare} pins without shapes")
    if int(supplies) < 2:
        problems.append(f"{session.step}: {supplies} supply pins")

    # The abstract must offer exactly the level's scan port pairs.
    scan = {entry[0] for entry in session.values("scan_pin") if entry}
    wanted = {f"{port}[{index}]" for port in ("scan_in", "scan_out") for index in range(SCAN_PAIRS[level])}
    for pin in sorted(wanted - scan):
        problems.append(f"{session.step}: no scan pin {pin}")
    for pin in sorted(scan - wanted):
        problems.append(f"{session.step}: scan pin {pin} beyond the level's {SCAN_PAIRS[level]} pairs")
    return {"width": float(width), "height": float(height), "pins": int(pins), "supplies": int(supplies),
            "obstructions": int(obstructions)}


# A warning that names a file of the hand-off set means a view did not read as written, and fails.
def judge(session, handoff, problems, messages):
    names = {str(handoff.resolve()), str(handoff)}
    for line in session.lines:
        found = message(line)
        if not found:
            continue
        kind, tag, text = found
        key = (kind, tag, generic(text))
        messages.setdefault(key, {"count": 0, "sessions": Counter(), "example": line.strip()})
        messages[key]["count"] += 1
        messages[key]["sessions"][session.step] += 1
        if kind == "error":
            problems.append(f"{session.step}: {line.strip()}")
        elif any(name in line for name in names):
            problems.append(f"{session.step}: warning on a hand-off file: {line.strip()}")


def run_folder_checks(folder, sessions, args, platform):
    problems = []
    messages = {}
    figures = {}
    for session in sessions:
        if session.status != "exit 0":
            problems.append(f"{session.step}: {session.command[0]} {session.status}, log {session.log}")
        elif "READBACK end" not in session.lines:
            problems.append(f"{session.step}: the script stopped early, log {session.log}")
        judge(session, args.handoff, problems, messages)
        if session.step == "abstract":
            figures[session.step] = abstract_figures(session, level_of(folder), problems)
        elif session.step.startswith("view "):
            figures[session.step] = view_figures(session, folder, session.step.split()[1], platform, args, problems)
        else:
            figures[session.step] = timing_figures(session, problems)

    # The abstract and every view must offer the same signal pins.
    abstract = figures.get("abstract")
    for corner in CORNERS:
        view = figures.get(f"view {corner}")
        if abstract and view and view["pins"] != abstract["pins"]:
            problems.append(f"view {corner}: {view['pins']} signal pins where the abstract has {abstract['pins']}")
    return problems, messages, figures


# REPORT
def write_folder(out, folder, sessions, problems, messages, figures):
    print(f"== {folder}", file=out)
    print(f"sessions: {len(sessions)} ({', '.join(session.step for session in sessions)})", file=out)
    abstract = figures.get("abstract")
    if abstract:
        print(f"abstract: {abstract['width']:.3f} x {abstract['height']:.3f} um, {abstract['pins']} signal pins, "
              f"{abstract['supplies']} supply pins, {abstract['obstructions']} obstruction shapes", file=out)
    for mode in MODES:
        for check, corner, _ in CHECKS:
            figure = figures.get(f"{mode} {check}")
            if figure:
                print(f"{mode} {check} at {'SS' if corner == 'slow' else 'FF'}: worst {figure['slack']:+.2f} ps, "
                      f"TNS {figure['tns']:.2f} ps, {figure['path']}; unannotated drivers {figure['unannotated']} "
                      f"({figure['unannotated_loaded']} with loads); clocks {figure['clocks']}, "
                      f"{figure['ideal']} made propagated here", file=out)
    for corner in CORNERS:
        figure = figures.get(f"view {corner}")
        if figure:
            print(f"view {corner}: cell {figure['cell']}, {figure['pins']} pins ({figure['buses']} buses), "
                  f"{figure['arcs']} arc sets, {figure['voltage']:g} V, {figure['temperature']:g} C; "
                  f"arc {figure['arc']}; supplies {', '.join(figure['supplies']) or 'none'}", file=out)
    print("messages:", file=out)
    for (kind, tag, _), entry in sorted(messages.items(), key=lambda item: (item[0][0], item[0][1], -item[1]["count"])):
        where = ", ".join(f"{step} {count}" for step, count in sorted(entry["sessions"].items()))
        print(f"  {kind} {tag} x{entry['count']} ({where}): {entry['example']}", file=out)
    if not messages:
        print("  none", file=out)
    for problem in problems:
        print(f"FAIL {problem}", file=out)
    print(file=out)


def summary(folder, problems, messages, figures):
    counts = Counter()
    for (kind, _, _), entry in messages.items():
        counts[kind] += entry["count"]
    parts = []
    for mode in MODES:
        setup, hold = figures.get(f"{mode} setup"), figures.get(f"{mode} hold")
        parts.append(f"{mode} setup {setup['slack']:+.2f}" if setup else f"{mode} setup ?")
        parts.append(f"hold {hold['slack']:+.2f}" if hold else "hold ?")
    verdict = "FAIL" if problems else "PASS"
    return (f"{folder:<20} {', '.join(parts)} ps; {counts['warning']} warnings, {counts['error']} errors  "
            f"{verdict}")


def main():
    parser = argparse.ArgumentParser(prog="readback.py")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--flow-home", type=Path, required=True)
    parser.add_argument("--lib-config", action="append", required=True)
    parser.add_argument("--folder", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    folders = args.folder or FOLDERS
    args.work.mkdir(parents=True, exist_ok=True)
    failures = []

    try:
        platform = platform_files(args)
    except (ReadbackError, CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"HANDOFF_READBACK FAIL platform: {error}")
        return 1

    sum_problems, listed = checksums(args.handoff)
    failures += [f"SHA256SUMS: {problem}" for problem in sum_problems]

    # FOLDERS
    runnable = {}
    missing = {}
    for folder in folders:
        names = [f"{folder}/{name}" for name in required_files(folder)]
        if level_of(folder) == "wsu_top":
            for part in PARTITIONS:
                names += [f"{part}{revision_of(folder)}/{part}.lef"]
                names += [f"{part}{revision_of(folder)}/{part}_{corner}.lib" for _, corner, _ in CHECKS]
        missing[folder] = [name for name in names if not (args.handoff / name).is_file()]
        if not missing[folder]:
            work = args.work / folder
            work.mkdir(parents=True, exist_ok=True)
            runnable[folder] = sessions_for(folder, args, platform, work)

    every = [session for sessions in runnable.values() for session in sessions]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda session: session.run(args.timeout), every))

    report = args.work / "report.txt"
    lines = []
    with open(report, "w") as out:
        print(f"hand-off set {args.handoff.resolve()}", file=out)
        print(f"SHA256SUMS: {listed} files listed, {len(sum_problems)} problems", file=out)
        for problem in sum_problems:
            print(f"FAIL {problem}", file=out)
        print(file=out)
        for folder in folders:
            if missing[folder]:
                problems = [f"missing {name}" for name in missing[folder]]
                write_folder(out, folder, [], problems, {}, {})
                lines.append(f"{folder:<20} missing {len(missing[folder])} files  FAIL")
                failures += [f"{folder} {problem}" for problem in problems]
                continue
            sessions = runnable[folder]
            problems, messages, figures = run_folder_checks(folder, sessions, args, platform)
            write_folder(out, folder, sessions, problems, messages, figures)
            lines.append(summary(folder, problems, messages, figures))
            failures += [f"{folder} {problem}" for problem in problems]

    print(f"SHA256SUMS           {listed} files, {len(sum_problems)} problems  {'FAIL' if sum_problems else 'PASS'}")
    for line in lines:
        print(line)
    print(f"report {report}")
    for failure in failures:
        print(f"HANDOFF_READBACK FAIL {failure}")
    if failures:
        return 1
    print("HANDOFF_READBACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
