"""Lower bound of a window's cycles under any schedule of the reference model's growth rounds."""
import argparse
import statistics

import wsu_model as model

BUDGET = 2500
DRAIN = 128
COMMAND = 2
QUIESCENCE = 5
GROW_LATENCY = 1 + 6 + 1
MERGE_HOP = 7


def grows_in_word(window, vertex):
    """A growing vertex touches its word unless its only open edge is a lower face edge, which is in flops."""
    if vertex < model.COLUMNS and window.lower_face:
        lower = window.lower[vertex]
        window.lower[vertex] = model.FULL
        open_edges = window.open_edges(vertex)
        window.lower[vertex] = lower
        return open_edges
    return window.open_edges(vertex)


def window_floor(left, right, step, faces=True):
    window = model.Window(left, right, timing=model.Timing(step=step), timed=False, lower_face=faces,
                          upper_face=faces)
    window.load()

    # LOAD
    # Each side takes one record a cycle, and each bank one record operation a cycle.
    sides = [sum(1 for record in side if record.growth >= 2) for side in (left, right)]
    per_bank = [0] * model.BANKS
    for side in (left, right):
        for record in side:
            per_bank[record.vertex & 3] += 1
    load = max(max(sides), max(per_bank)) + COMMAND + QUIESCENCE

    # ROUNDS
    # A word that holds a growing or a joined vertex costs a read and a write, since the SRAMs have
    # no bit mask. Shared: one access a cycle serves a bank's three SRAMs. Split: the growth SRAM
    # has an access slot of its own.
    shared = 0
    split = 0
    rounds = 0
    while rounds < window.max_rounds:
        inside = [window.written[vertex] and window.in_cluster(vertex) for vertex in range(model.VERTICES)]
        roots = {vertex: window.root_of(vertex) for vertex in range(model.VERTICES) if inside[vertex]}
        if not any(window.cluster_active(root) for root in set(roots.values())):
            break
        grow = [set() for _ in range(model.BANKS)]
        for vertex, root in roots.items():
            if window.cluster_active(root) and grows_in_word(window, vertex):
                grow[vertex & 3].add(model.word_index(vertex))

        window.query_pass()
        window.grow_pass()
        faces_filled = sum(window.north_pending[model.UPPER_ROW:]) + sum(window.lower_pending)
        window.union_pass()
        rounds += 1

        # A face edge that fills sends a merge-add of its boundary to the root, like a join.
        join = [set() for _ in range(model.BANKS)]
        for vertex in range(model.VERTICES):
            if not inside[vertex] and window.written[vertex] and window.in_cluster(vertex):
                join[vertex & 3].add(model.word_index(vertex))
        latency = GROW_LATENCY + (MERGE_HOP if any(join) or faces_filled else 0)
        both = max(2 * len(grow[bank] | join[bank]) for bank in range(model.BANKS))
        apart = max(2 * max(len(grow[bank]), len(join[bank])) for bank in range(model.BANKS))
        shared += COMMAND + QUIESCENCE + max(latency, both)
        split += COMMAND + QUIESCENCE + max(latency, apart)

    # PEEL
    # One read of every word with a cluster vertex, in the busiest bank.
    forest_words = max(sum(1 for word in words if any(window.in_cluster(vertex) for vertex in model.word_vertices(word)))
                       for words in window.live_words())
    peel = COMMAND + forest_words + QUIESCENCE

    fixed = load + peel + DRAIN
    return rounds, fixed + shared, fixed + split


def main():
    parser = argparse.ArgumentParser(description="floor of the window cycles on the design-density workload")
    parser.add_argument("--windows", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", help="windows from a case file instead of the generator")
    parser.add_argument("--step", choices=("half", "full"), default="half", help="growth of an edge per round")
    parser.add_argument("--faces", choices=("open", "closed"), default="open", help="both time faces of every window")
    arguments = parser.parse_args()

    if arguments.cases:
        windows = [(left, right) for _, left, right in model.read_cases(arguments.cases)]
    else:
        windows = [model.generate_window(arguments.seed, index) for index in range(arguments.windows)]
    results = [window_floor(left, right, arguments.step, arguments.faces == "open") for left, right in windows]
    source = arguments.cases or f"seed {arguments.seed}"
    print(f"{len(windows)} windows of {source}, faces {arguments.faces}")
    for name, column in (("shared", 1), ("split", 2)):
        values = [result[column] for result in results]
        over = sum(1 for value in values if value > BUDGET)
        print(f"floor {arguments.step} {name}: mean {statistics.fmean(values):.0f}, worst {max(values)}, "
              f"{over} of {len(values)} windows over {BUDGET}")
    print(f"rounds: mean {statistics.fmean(result[0] for result in results):.1f}, worst {max(result[0] for result in results)}")


if __name__ == "__main__":
    main()
