import argparse
import math
import os
import random
import statistics
import sys
import time
import tomllib
from collections import Counter
from multiprocessing import Pool

import stim

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from wsu_model import LEFT, MAX_ROUNDS, RIGHT, Record, Window, read_cases, vertex_at

# GEOMETRY
# a runs along the cut (seam column), b across it (b = 0 is the cut plane, the left window is b <= 0),
# t is the syndrome round of the window (seam row).
COLUMNS = 64
ROUNDS = 64
PLANE = COLUMNS * ROUNDS
ROOTS_PER_SIDE = 256

# BOUNDARY KINDS
INSIDE, TIME_FACE, FAR_FACE, CODE_EDGE, ABSENT = range(5)

PARAMETERS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "throughput",
                          "workload.toml")


def load_parameters(path=PARAMETERS):
    with open(path, "rb") as file:
        return tomllib.load(file)


# STENCIL

def memory_circuit(p, distance):
    return stim.Circuit.generated("surface_code:rotated_memory_z", distance=distance, rounds=distance,
                                  after_clifford_depolarization=p, before_round_data_depolarization=p,
                                  before_measure_flip_probability=p, after_reset_flip_probability=p)


def circuit_stencil(p, distance=9):
    """Edges of the bulk Z detector in the detector error model, as ((da, db, dt), probability), one of each pair.

    Same-type detectors sit at (x, y) steps of (2, 2) and (2, -2) in the circuit's coordinates. The cut runs along
    the (2, -2) axis, the one with the larger in-plane share of fault probability.
    """
    circuit = memory_circuit(p, distance)
    coordinates = circuit.get_detector_coordinates()
    model = circuit.detector_error_model(decompose_errors=True)

    edges = {}
    for instruction in model.flattened():
        if instruction.type != "error":
            continue
        probability = instruction.args_copy()[0]
        parts = [[]]
        for target in instruction.targets_copy():
            if target.is_separator():
                parts.append([])
            elif target.is_relative_detector_id():
                parts[-1].append(target.val)
        for part in parts:
            if len(part) == 2:
                key = tuple(sorted(part))
                old = edges.get(key, 0.0)
                edges[key] = old * (1 - probability) + probability * (1 - old)

    # the Z detector nearest the patch centre in the middle round
    middle = distance // 2
    z_detectors = [d for d, c in coordinates.items() if c[2] == middle and (c[0] + c[1]) % 4 == 0]
    centre = (distance - 1, distance - 1)
    bulk = min(z_detectors, key=lambda d: (coordinates[d][0] - centre[0]) ** 2 + (coordinates[d][1] - centre[1]) ** 2)

    stencil = {}
    for (first, second), probability in edges.items():
        if bulk not in (first, second):
            continue
        other = second if first == bulk else first
        dx, dy, dt = (coordinates[other][i] - coordinates[bulk][i] for i in range(3))
        along = round((dx - dy) / 4)
        across = round((dx + dy) / 4)
        if (across, along, round(dt)) > (0, 0, 0):
            stencil[along, across, round(dt)] = probability
    return sorted(stencil.items(), key=lambda item: (item[0][1], item[0][0], item[0][2]))


def phenomenological_stencil(q):
    return [((0, 0, 1), q), ((1, 0, 0), q), ((0, 1, 0), q)]


def flag_probability(stencil):
    product = 1.0
    for _, probability in stencil:
        product *= (1 - 2 * probability) ** 2
    return (1 - product) / 2


# LATTICE

class Lattice:
    """The seam window's detectors: the left window b = -depth..0, the right window b = 1..depth."""

    def __init__(self, stencil, depth, ends_are_boundaries, cut_time_faces=False):
        self.stencil = stencil
        self.cut_time_faces = cut_time_faces
        self.depth = depth
        self.ends_are_boundaries = ends_are_boundaries
        self.planes = 2 * depth + 1
        self.detectors = self.planes * PLANE
        self.directions = []
        for (da, db, dt), _ in stencil:
            self.directions.append((da, db, dt))
            self.directions.append((-da, -db, -dt))

    def node(self, a, b, t):
        return ((b + self.depth) * ROUNDS + t) * COLUMNS + a

    def coordinates(self, node):
        a = node % COLUMNS
        t = (node // COLUMNS) % ROUNDS
        b = node // PLANE - self.depth
        return a, b, t

    def place(self, a, b, t):
        """Where a point lies: a detector of the window, or the face it lies beyond."""
        if not 0 <= a < COLUMNS:
            return CODE_EDGE if self.ends_are_boundaries else ABSENT
        if not 0 <= t < ROUNDS:
            return TIME_FACE
        if not -self.depth <= b <= self.depth:
            return FAR_FACE
        return INSIDE

    def sample(self, seed):
        """Faults on every edge that touches the window, drawn over the three windows in time; returns the flags.

        Each plane of edge origins and each stencil edge has a random stream of its own, so a deeper window
        draws the same faults near the cut.
        """
        flagged = set()
        span_a = COLUMNS + 2
        sites = span_a * (ROUNDS + 2)
        for plane in range(-self.depth - 1, self.depth + 1):
            for number, ((da, db, dt), probability) in enumerate(self.stencil):
                rng = random.Random(f"{seed}:{plane}:{number}")
                scale = math.log1p(-probability)
                site = -1
                while True:
                    site += 1 + int(math.log(1.0 - rng.random()) / scale)
                    if site >= sites:
                        break
                    a = site % span_a - 1
                    t = site // span_a - 1
                    ends = ((a, plane, t), (a + da, plane + db, t + dt))
                    places = [self.place(*end) for end in ends]
                    if ABSENT in places or INSIDE not in places:
                        continue
                    for end, where in zip(ends, places):
                        if where == INSIDE:
                            flagged ^= {self.node(*end)}
        return flagged


# WINDOW DECODERS

class Decoder:
    """Union-find with half-edge growth on one side's detectors."""

    def __init__(self, lattice, side, flagged):
        self.lattice = lattice
        self.side = side
        self.parent = {}
        self.nodes = {}
        self.parity = {}
        self.boundary = {}
        self.cut = {}
        self.support = {}
        self.flagged = flagged
        self.rounds = 0
        for node in flagged:
            self.parent[node] = node
            self.nodes[node] = [node]
            self.parity[node] = 1
            self.boundary[node] = False
            self.cut[node] = self.in_cut(node) if side == LEFT else False

    def in_cut(self, node):
        return self.lattice.coordinates(node)[1] == 0

    def find(self, node):
        parent = self.parent
        if node not in parent:
            return None
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def add(self, node):
        self.parent[node] = node
        self.nodes[node] = [node]
        self.parity[node] = 0
        self.boundary[node] = False
        self.cut[node] = self.side == LEFT and self.in_cut(node)

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return first
        if len(self.nodes[first]) < len(self.nodes[second]):
            first, second = second, first
        self.parent[second] = first
        self.nodes[first] += self.nodes.pop(second)
        self.parity[first] ^= self.parity.pop(second)
        self.boundary[first] |= self.boundary.pop(second)
        self.cut[first] |= self.cut.pop(second)
        return first

    def edges(self, node, cut_cluster):
        """Edges that the cluster of node grows from it: (other node or None, edge key, kind)."""
        lattice = self.lattice
        a, b, t = lattice.coordinates(node)
        for index, (da, db, dt) in enumerate(lattice.directions):
            other = (a + da, b + db, t + dt)
            where = lattice.place(*other)
            if where == ABSENT:
                continue
            if self.side == LEFT:
                if cut_cluster:
                    # a cluster at the cut grows only a cut detector's edges to a code boundary
                    if b == 0 and where == CODE_EDGE:
                        yield None, (node, index), CODE_EDGE
                    elif b == 0 and where == TIME_FACE and lattice.cut_time_faces:
                        yield None, (node, index), TIME_FACE
                    continue
                if where == INSIDE and other[1] >= 1:
                    continue
                if where == INSIDE and b == 0 and other[1] == 0:
                    continue
            else:
                if b == 0:
                    continue
            if where == INSIDE:
                target = lattice.node(*other)
                yield target, (min(node, target), max(node, target)), INSIDE
            else:
                yield None, (node, index), where

    def growing(self, root):
        if not self.parity[root] or self.boundary[root]:
            return False
        if not self.cut[root]:
            return True
        if self.side == RIGHT:
            return False
        return any(True for node in self.nodes[root] if self.in_cut(node)
                   for _ in self.edges(node, True))

    def run(self):
        support = self.support
        while True:
            active = [root for root in list(self.nodes) if self.growing(root)]
            if not active:
                break
            self.rounds += 1
            full = []
            for root in active:
                cut_cluster = self.cut[root]
                for node in list(self.nodes[root]):
                    for target, key, kind in self.edges(node, cut_cluster):
                        if target is not None and self.find(target) == root:
                            continue
                        grown = support.get(key, 0)
                        if grown >= 2:
                            continue
                        support[key] = grown + 1
                        if grown + 1 == 2:
                            full.append((node, target, kind))
            for node, target, kind in full:
                if target is None:
                    self.boundary[self.find(node)] = True
                    continue
                if target not in self.parent:
                    self.add(target)
                    if self.side == RIGHT and self.lattice.coordinates(target)[1] == 0:
                        self.cut[target] = True
                self.union(node, target)
        return self

    def records(self):
        """One record for each seam vertex that a cluster at the cut touches, in vertex order."""
        touched = []
        for root, nodes in self.nodes.items():
            if not self.cut[root]:
                continue
            for node in nodes:
                a, b, t = self.lattice.coordinates(node)
                if b == 0:
                    touched.append((vertex_at(t, a), root))
        touched.sort()
        numbers = {}
        records = []
        for vertex, root in touched:
            if root not in numbers:
                numbers[root] = len(numbers)
            records.append(Record(vertex, numbers[root], self.parity[root], int(self.boundary[root]), 2))
        if len(numbers) > ROOTS_PER_SIDE:
            raise ValueError(f"{len(numbers)} decoder roots on one side, more than the stream can number")
        return records


def split_flags(lattice, flagged):
    left, right = set(), set()
    for node in flagged:
        (left if lattice.coordinates(node)[1] <= 0 else right).add(node)
    return left, right


def decode(lattice, flagged):
    left_flags, right_flags = split_flags(lattice, flagged)
    left = Decoder(lattice, LEFT, left_flags).run()
    right = Decoder(lattice, RIGHT, right_flags).run()
    return left.records(), right.records()


def draw_window(lattice, seed):
    flagged = lattice.sample(seed)
    left_flags, right_flags = split_flags(lattice, flagged)
    left = Decoder(lattice, LEFT, left_flags).run()
    right = Decoder(lattice, RIGHT, right_flags).run()
    return flagged, left, right


# WORKLOAD FIGURES

def window_figures(lattice, seed, rounds=True):
    flagged, left, right = draw_window(lattice, seed)
    streams = (left.records(), right.records())
    figures = {"flagged": len(flagged), "detectors": lattice.detectors}
    for name, side in (("left", LEFT), ("right", RIGHT)):
        records = streams[side]
        roots = {}
        for record in records:
            roots.setdefault(record.root, record)
        figures[f"{name}_records"] = len(records)
        figures[f"{name}_roots"] = len(roots)
        figures[f"{name}_odd"] = sum(record.parity for record in roots.values())
        figures[f"{name}_boundary"] = sum(record.boundary for record in roots.values())
        figures[f"{name}_decoder_rounds"] = (left, right)[side].rounds
    if rounds:
        window = Window(*streams, timed=False)
        window.load()
        window.grow()
        figures["rounds"] = window.figures["rounds"]
        figures["exit"] = window.exit
    return figures, streams


def lattice_of(parameters, set_name, depth=None, stencil=None, cut_time_faces=False):
    if stencil is None:
        stencil = circuit_stencil(parameters["noise"]["p"], parameters["noise"]["distance"])
    ends = parameters["sets"][set_name]["ends_are_boundaries"]
    depth = depth if depth is not None else parameters["geometry"]["depth"]
    return Lattice(stencil, depth, ends, cut_time_faces)


def seed_of(parameters, set_name, index):
    return f"{parameters['sets'][set_name]['seed']}:{index}"


def _figures_task(job):
    lattice, seed, rounds = job
    return window_figures(lattice, seed, rounds)[0]


def run_windows(lattice, seeds, jobs, rounds=True):
    tasks = [(lattice, seed, rounds) for seed in seeds]
    if jobs <= 1:
        return [_figures_task(task) for task in tasks]
    with Pool(jobs) as pool:
        return pool.map(_figures_task, tasks, chunksize=16)


def describe(results):
    detectors = sum(result["detectors"] for result in results)
    flagged = sum(result["flagged"] for result in results)
    lines = [f"windows {len(results)}, flagged share {100 * flagged / detectors:.4f}%"]
    for name in ("records", "roots", "odd", "boundary", "decoder_rounds"):
        for side in ("left", "right"):
            values = [result[f"{side}_{name}"] for result in results]
            lines.append(f"  {side} {name.replace('_', ' ')}: mean {statistics.fmean(values):.2f}, "
                         f"most {max(values)}")
    if "rounds" in results[0]:
        rounds = [result["rounds"] for result in results]
        exits = Counter(result["exit"] for result in results)
        lines.append(f"  model rounds: mean {statistics.fmean(rounds):.3f}, most {max(rounds)}, "
                     f"exits {dict(sorted(exits.items()))}")
        lines.append("  rounds histogram: " + ", ".join(f"{value}: {count}" for value, count in
                                                        sorted(Counter(rounds).items())))
    return "\n".join(lines)


# COMMANDS

def command_stencil(parameters, arguments):
    p = arguments.p if arguments.p is not None else parameters["noise"]["p"]
    stencil = circuit_stencil(p, parameters["noise"]["distance"])
    print(f"bulk Z detector of rotated_memory_z, distance {parameters['noise']['distance']}, p {p:.6g}")
    print(f"{'along':>6}{'across':>7}{'round':>6}  probability")
    for (da, db, dt), probability in stencil:
        print(f"{da:>6}{db:>7}{dt:>6}  {probability:.4e}")
    print(f"flag probability of a bulk detector {100 * flag_probability(stencil):.4f}%")
    return 0


def fitted_share(parameters, p, windows, jobs, phenomenological=False):
    stencil = phenomenological_stencil(p) if phenomenological else circuit_stencil(p, parameters["noise"]["distance"])
    results = []
    for set_name in parameters["sets"]:
        lattice = lattice_of(parameters, set_name, parameters["fit"]["depth"], stencil)
        seeds = [f"{parameters['fit']['seed']}:{set_name}:{index}" for index in range(windows)]
        results += run_windows(lattice, seeds, jobs, rounds=False)
    return sum(r["flagged"] for r in results) / sum(r["detectors"] for r in results)


def fit(parameters, windows, jobs, phenomenological=False):
    """Bisection on p until the flagged share of the fit windows is within the tolerance of the target."""
    target = parameters["fit"]["share"]
    bounds = parameters["phenomenological"] if phenomenological else parameters["fit"]
    low, high = bounds["low"], bounds["high"]
    for step in range(parameters["fit"]["steps"]):
        middle = (low + high) / 2
        share = fitted_share(parameters, middle, windows, jobs, phenomenological)
        print(f"  step {step}: p {middle:.6g}, flagged {100 * share:.4f}%", flush=True)
        if share < target:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def command_fit(parameters, arguments):
    windows = parameters["fit"]["windows"]
    p = fit(parameters, windows, arguments.jobs, arguments.phenomenological)
    share = fitted_share(parameters, p, windows, arguments.jobs, arguments.phenomenological)
    kind = "phenomenological q" if arguments.phenomenological else "p"
    print(f"fitted {kind} {p:.6g}: flagged {100 * share:.4f}% over {windows} fit windows of each set")
    return 0


def command_depth(parameters, arguments):
    """Workload figures at each depth, and the first depth whose doubling moves them by less than the bound."""
    count = parameters["depth"]["windows"]
    stencil = circuit_stencil(parameters["noise"]["p"], parameters["noise"]["distance"])
    names = ("records", "roots", "rounds")
    table = {}
    for depth in parameters["depth"]["candidates"]:
        for set_name in parameters["sets"]:
            lattice = lattice_of(parameters, set_name, depth, stencil)
            seeds = [f"{parameters['depth']['seed']}:{set_name}:{index}" for index in range(count)]
            results = run_windows(lattice, seeds, arguments.jobs)
            table[depth, set_name] = {
                "records": statistics.fmean(r["left_records"] + r["right_records"] for r in results),
                "roots": statistics.fmean(r["left_roots"] + r["right_roots"] for r in results),
                "rounds": statistics.fmean(r["rounds"] for r in results),
                "worst": max(r["rounds"] for r in results),
            }
            row = table[depth, set_name]
            print(f"depth {depth:>2} {set_name:<5} records {row['records']:8.2f}  roots {row['roots']:7.2f}  "
                  f"rounds mean {row['rounds']:6.3f} worst {row['worst']}", flush=True)
    bound = parameters["depth"]["bound"]
    candidates = parameters["depth"]["candidates"]
    for depth in candidates:
        if 2 * depth not in candidates:
            continue
        moves = max(abs(table[2 * depth, s][n] / table[depth, s][n] - 1) if table[depth, s][n] else 0.0
                    for s in parameters["sets"] for n in names)
        print(f"depth {depth} to {2 * depth}: largest move {100 * moves:.2f}%")
        if moves < bound:
            print(f"chosen depth {depth}")
            return 0
    print("no depth meets the bound")
    return 1


def command_figures(parameters, arguments):
    """Figures of the sets, or of a sensitivity: phenomenological noise, or cut detectors that reach time faces."""
    stencil = None
    if arguments.phenomenological:
        stencil = phenomenological_stencil(parameters["phenomenological"]["q"])
    for set_name in parameters["sets"]:
        lattice = lattice_of(parameters, set_name, stencil=stencil, cut_time_faces=arguments.cut_time_faces)
        count = arguments.windows or parameters["sets"][set_name]["windows"]
        seeds = [seed_of(parameters, set_name, index) for index in range(count)]
        results = run_windows(lattice, seeds, arguments.jobs)
        print(f"set {set_name} (cut ends {'are' if lattice.ends_are_boundaries else 'are not'} code boundaries), "
              f"depth {lattice.depth}")
        print(describe(results), flush=True)
    return 0


# CASE FILES

def case_words(index, streams):
    words = [(index << 32) | (len(streams[LEFT]) << 16) | len(streams[RIGHT])]
    for side in (LEFT, RIGHT):
        for record in streams[side]:
            words.append((1 << 63) | (record.vertex << 51) | (record.root << 43) | (record.parity << 42)
                         | (record.boundary << 41) | (record.growth << 39))
    return words


def write_cases(path, comments, windows):
    with open(path, "w") as file:
        for line in comments:
            file.write(f"// {line}\n")
        file.write(f"{len(windows):016x}\n")
        for index, streams in windows:
            for word in case_words(index, streams):
                file.write(f"{word:016x}\n")


def _set_task(job):
    lattice, seed, keep = job
    figures, streams = window_figures(lattice, seed)
    return figures, streams if keep else None


def command_sets(parameters, arguments):
    """The committed sets: their windows, then the model's rounds on the extension, whose slower windows join."""
    folder = os.path.dirname(os.path.abspath(arguments.parameters))
    noise = parameters["noise"]
    summary = [f"p {noise['p']}, depth {parameters['geometry']['depth']}, model MAX_ROUNDS {MAX_ROUNDS}, "
               f"both time faces open"]
    with Pool(arguments.jobs) as pool:
        for set_name, settings in parameters["sets"].items():
            lattice = lattice_of(parameters, set_name)
            count = settings["windows"]
            extension = 0 if arguments.no_extension else settings["extension"]
            tasks = [(lattice, seed_of(parameters, set_name, index), True) for index in range(count)]
            results = pool.map(_set_task, tasks, chunksize=8)
            worst = max(figures["rounds"] for figures, _ in results)
            windows = [(index, streams) for index, (_, streams) in enumerate(results)]
            lines = [f"set {set_name}: cut ends {'are' if lattice.ends_are_boundaries else 'are not'} "
                     f"code boundaries, seed '{settings['seed']}'"]
            lines += describe([figures for figures, _ in results]).splitlines()

            joined = []
            if extension:
                tasks = [(lattice, seed_of(parameters, set_name, index), False) for index in range(extension)]
                rounds = Counter()
                exits = Counter()
                start = time.monotonic()
                for index, (figures, _) in enumerate(pool.imap(_set_task, tasks, chunksize=32)):
                    rounds[figures["rounds"]] += 1
                    exits[figures["exit"]] += 1
                    if index >= count and figures["rounds"] > worst:
                        joined.append(index)
                print(f"set {set_name}: extension of {extension} windows in {time.monotonic() - start:.0f} s "
                      f"on {arguments.jobs} processes", flush=True)
                for index in joined:
                    windows.append((index, window_figures(lattice, seed_of(parameters, set_name, index))[1]))
                mean = sum(value * number for value, number in rounds.items()) / extension
                lines.append(f"  extension of {extension} windows: model rounds mean {mean:.3f}, most {max(rounds)}, "
                             f"exits {dict(sorted(exits.items()))}")
                lines.append(f"  extension rounds histogram: " +
                             ", ".join(f"{value}: {number}" for value, number in sorted(rounds.items())))
                lines.append(f"  windows with more rounds than the worst of the first {count} ({worst}): "
                             f"{len(joined)} {joined}")
            comments = [f"Set '{set_name}' of the design-density workload, generated by "
                        f"'python3 model/seam_noise.py sets' from tests/cases/throughput/workload.toml.",
                        f"{len(windows)} windows: the first {count} of seed '{settings['seed']}' and those of "
                        f"the first {extension} with more rounds than all of them.",
                        "Word 0 is the window count; each window is a header (index, left and right record "
                        "counts) and its record slots."]
            if not arguments.dry_run:
                write_cases(os.path.join(folder, f"{set_name}.hex"), comments, windows)
            summary += lines
            print("\n".join(lines), flush=True)
    if not arguments.dry_run:
        with open(os.path.join(folder, "figures.txt"), "w") as file:
            file.write("Workload figures, written by 'python3 model/seam_noise.py sets'\n")
            file.write("\n".join(summary) + "\n")
    return 0


# DIRECTED CASES
# Flagged detectors as (a, b, t): a along the cut, b = 0 on the cut plane, t the round of the window.
CASES = {
    "cut_ends": ("ends", [(0, 0, 20), (COLUMNS - 1, 0, 40)],
                 "one flagged cut detector at each end of the cut, where the ends are code boundaries"),
    "time_face": ("far", [(30, 0, ROUNDS - 1)],
                  "one flagged cut detector in the window's last round, whose partner lies in the next window"),
}


def command_case(parameters, arguments):
    folder = os.path.dirname(os.path.abspath(arguments.parameters))
    for name, (set_name, detectors, meaning) in CASES.items():
        lattice = lattice_of(parameters, set_name)
        streams = decode(lattice, {lattice.node(*detector) for detector in detectors})
        window = Window(*streams).run()
        comments = [f"Directed case '{name}' in set '{set_name}': {meaning}.",
                    f"Flagged detectors (along, across, round): {detectors}. Generated by "
                    f"'python3 model/seam_noise.py case'.",
                    f"Reference model: {window.figures['rounds']} rounds, exit {window.exit}."]
        write_cases(os.path.join(folder, f"case_{name}.hex"), comments, [(0, streams)])
        print(f"{name}: records {[list(map(tuple, side)) for side in streams]}")
        print(f"  model rounds {window.figures['rounds']}, exit {window.exit}, cycles {window.cycles['window']}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Seam windows at the design defect density from a noise model")
    parser.add_argument("command", choices=("stencil", "fit", "depth", "figures", "sets", "case"))
    parser.add_argument("--parameters", default=PARAMETERS)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--p", type=float)
    parser.add_argument("--windows", type=int)
    parser.add_argument("--phenomenological", action="store_true", help="axis edges of one probability")
    parser.add_argument("--cut-time-faces", action="store_true",
                        help="the left decoder also grows a cut detector's edges across a time face")
    parser.add_argument("--no-extension", action="store_true", help="sets without the model's extension run")
    parser.add_argument("--dry-run", action="store_true", help="print the figures and write nothing")
    arguments = parser.parse_args(argv)
    parameters = load_parameters(arguments.parameters)
    commands = {"stencil": command_stencil, "fit": command_fit, "depth": command_depth, "figures": command_figures,
                "sets": command_sets, "case": command_case}
    return commands[arguments.command](parameters, arguments)


if __name__ == "__main__":
    sys.exit(main())
