import argparse
import heapq
import random
import statistics
import sys
from collections import Counter, OrderedDict, deque, namedtuple

# GEOMETRY
ROWS = 64
COLUMNS = 64
VERTICES = ROWS * COLUMNS
UPPER_ROW = VERTICES - COLUMNS
BANKS = 4
WORDS = 256
SIZE_MAX = 4095
BEATS = 128
MAX_ROUNDS = 96

# EDGE CODES AND STATES
EDGE_E, EDGE_N, EDGE_L, EDGE_R = range(4)
FACE = 4                    # key of a vertex's face edge in the pending list and the full edges
EMPTY, HALF, FULL, FOREST = range(4)
LEFT, RIGHT = 0, 1

# PEEL DIRECTIONS
DIR_E, DIR_N, DIR_W, DIR_S, DIR_L, DIR_R = range(6)
OPPOSITE = {DIR_E: DIR_W, DIR_W: DIR_E, DIR_N: DIR_S, DIR_S: DIR_N}
SIDE_DIRECTION = (DIR_L, DIR_R)

# EXITS
RESOLVED = "resolved"
STUCK = "stuck"
ROUND_LIMIT = "round limit"

# BUDGETS
BUDGETS = {"load": 450, "grow": 1250, "peel": 400, "drain": 128}
WINDOW_BUDGET = 2500

# CHAIN STEPS
READ, MODIFY, RESPONSE, HALVE, LOCAL = range(5)

Record = namedtuple("Record", "vertex root parity boundary growth")


class Timing:
    def __init__(self, contexts=8, hop=6, quiesce=5, command=2, drain_latency=2, write_buffer=4,
                 record_lanes=1, growth="passes", step="half", peel="passes", answer_cache=8,
                 update_inputs=1):
        self.contexts = contexts
        self.growth = growth
        self.step = step
        self.peel = peel
        self.answer_cache = answer_cache
        self.update_inputs = update_inputs
        self.write_buffer = write_buffer
        self.record_lanes = record_lanes
        self.hop = hop
        self.quiesce = quiesce
        self.command = command
        self.drain_latency = drain_latency


class DecoderRoot:
    __slots__ = ("charge", "boundary", "mapped")

    def __init__(self, charge, boundary, mapped):
        self.charge = charge
        self.boundary = boundary
        self.mapped = mapped


# VERTEX NUMBERING

def bank_of(vertex):
    return vertex & 3


def word_index(vertex):
    return ((vertex & 3) << 8) | (vertex >> 4)


def word_vertices(index):
    bank = index >> 8
    address = index & 255
    return [(address << 4) | (half << 2) | bank for half in range(4)]


def vertex_at(row, column):
    return (row << 6) | column


def neighbour(vertex, direction):
    column = vertex & 63
    if direction == DIR_E:
        return vertex + 1 if column < COLUMNS - 1 else None
    if direction == DIR_N:
        return vertex + COLUMNS if vertex < VERTICES - COLUMNS else None
    if direction == DIR_W:
        return vertex - 1 if column > 0 else None
    if direction == DIR_S:
        return vertex - COLUMNS if vertex >= COLUMNS else None
    return None


def edge_of(vertex, direction):
    if direction == DIR_W:
        return vertex - 1, EDGE_E
    if direction == DIR_S:
        return vertex - COLUMNS, EDGE_N
    return vertex, (EDGE_E, EDGE_N, None, None, EDGE_L, EDGE_R)[direction]


def is_face(vertex, direction):
    return direction in (DIR_N, DIR_S) and neighbour(vertex, direction) is None


def correction_bit(vertex, direction):
    """Vertex and edge code of an edge's correction bit."""
    # The bitmap has no spare bit, so the lower face edge of (0, c) uses the E bit of (c, 63),
    # which has no E edge of its own.
    if direction == DIR_S and vertex < COLUMNS:
        return vertex_at(vertex, COLUMNS - 1), EDGE_E
    return edge_of(vertex, direction)


# RESOURCE TIMING

class Port:
    __slots__ = ("busy", "last")

    def __init__(self):
        self.busy = bytearray(2048)
        self.last = 0

    def free_from(self, cycle):
        busy = self.busy
        while True:
            if cycle >= len(busy):
                busy.extend(bytes(cycle - len(busy) + 2048))
            if not busy[cycle]:
                return cycle
            cycle += 1

    def mark(self, cycle):
        self.busy[cycle] = 1
        if cycle > self.last:
            self.last = cycle

    def take(self, cycle):
        cycle = self.free_from(cycle)
        self.mark(cycle)
        return cycle


class Pass:
    """Resources of the banks and the ingress for one pass, which starts at cycle 0."""

    def __init__(self, timing):
        self.timing = timing
        self.sram = [Port() for _ in range(BANKS)]
        self.request = [Port() for _ in range(BANKS)]
        self.update_out = [Port() for _ in range(BANKS)]
        self.contexts = [[0] * timing.contexts for _ in range(BANKS)]
        self.buffers = [OrderedDict() for _ in range(BANKS)]
        self.arbiter = Port()
        self.arbiters = [Port() for _ in range(BANKS)]
        self.record_out = Port()
        self.root_map = (Port(), Port())
        self.bitmap = Port()
        self.root_map_entry = [None, None]
        self.bitmap_word = None
        self.bitmap_written = set()
        self.end = 0

    def finish(self):
        ports = self.sram + self.request + self.update_out + self.arbiters + [
            self.arbiter, self.record_out, self.bitmap, *self.root_map]
        return max([self.end] + [port.last for port in ports])

    def modify(self, bank, cycle, index):
        read = self.sram[bank].take(cycle)
        self.write(bank, read, index)
        return read

    def write(self, bank, read, index):
        """A write that misses the pending-write buffer costs one SRAM cycle, a hit merges."""
        buffer = self.buffers[bank]
        if index in buffer:
            buffer.move_to_end(index)
            return
        buffer[index] = None
        if len(buffer) > self.timing.write_buffer:
            buffer.popitem(last=False)
        self.sram[bank].take(read + 2)

    def send(self, bank, cycle):
        sent = self.request[bank].take(cycle + 1)
        return sent + self.timing.hop - 1

    def acquire(self, bank, cycle):
        return max(cycle, heapq.heappop(self.contexts[bank]))

    def release(self, bank, cycle):
        heapq.heappush(self.contexts[bank], cycle)
        self.end = max(self.end, cycle)

    def chain(self, origin, cycle, steps):
        """Runs a chain of messages and returns the cycle that frees its context."""
        hop = self.timing.hop
        at = origin
        free = cycle
        for kind, vertex in steps:
            if kind == READ:
                target = bank_of(vertex)
                cycle = self.sram[target].take(self.send(at, cycle))
                at = target
            elif kind == MODIFY:
                target = bank_of(vertex)
                cycle = self.modify(target, self.send(at, cycle), word_index(vertex))
                at = target
            elif kind == RESPONSE:
                cycle += hop
                at = origin
            elif kind == HALVE:
                self.modify(bank_of(vertex), self.send(at, cycle), word_index(vertex))
            elif kind == LOCAL:
                free = cycle
                self.modify(origin, cycle, word_index(vertex))
                continue
            free = cycle
        return free

    def update(self, bank, cycle):
        """Sends an update to the ingress and returns the cycle the ingress takes it."""
        sent = self.update_out[bank].take(cycle + 1)
        if self.timing.update_inputs > 1:
            return self.arbiters[bank].take(sent + 1) + 1
        return self.arbiter.take(sent + 1) + 1

    def root_map_modify(self, side, root, cycle):
        if self.root_map_entry[side] == root:
            return cycle
        self.root_map_entry[side] = root
        port = self.root_map[side]
        read = port.take(cycle)
        port.take(read + 2)
        return read

    def bitmap_toggle(self, vertex, cycle):
        address = vertex >> 5
        if address == self.bitmap_word:
            return
        self.bitmap_word = address
        if address in self.bitmap_written:
            read = self.bitmap.take(cycle)
            self.bitmap.take(read + 2)
        else:
            self.bitmap_written.add(address)
            self.bitmap.take(cycle)

    def scan(self, words, visit):
        """Runs the four banks' scans of their word lists in address order, one word a cycle."""
        queue = [(0, bank, 0) for bank in range(BANKS) if words[bank]]
        heapq.heapify(queue)
        while queue:
            cycle, bank, position = heapq.heappop(queue)
            read = self.sram[bank].take(cycle)
            resume = visit(bank, words[bank][position], read)
            if position + 1 < len(words[bank]):
                heapq.heappush(queue, (max(read + 1, resume), bank, position + 1))
        return self.finish()


# WINDOW

class Window:
    """One window through load, grow rounds and peel, with the status figures and phase cycles."""

    def __init__(self, left, right, max_rounds=MAX_ROUNDS, union_seed=None, timing=None, timed=True,
                 lower_face=True, upper_face=True):
        self.streams = (list(left), list(right))
        self.max_rounds = max_rounds
        self.lower_face = lower_face
        self.upper_face = upper_face
        self.timed = timed
        self.union_random = random.Random(union_seed) if union_seed is not None else None
        self.timing = timing or Timing()

        self.parent = list(range(VERTICES))
        self.size = [1] * VERTICES
        self.parity = bytearray(VERTICES)
        self.boundary = bytearray(VERTICES)
        self.member = (bytearray(VERTICES), bytearray(VERTICES))
        self.root_number = ([-1] * VERTICES, [-1] * VERTICES)
        self.record_root = ([-1] * VERTICES, [-1] * VERTICES)
        self.east = bytearray(VERTICES)
        self.north = bytearray(VERTICES)
        self.east_pending = bytearray(VERTICES)
        self.north_pending = bytearray(VERTICES)
        self.lower = bytearray(COLUMNS)
        self.lower_pending = bytearray(COLUMNS)
        self.active = bytearray(VERTICES)
        self.written = bytearray(VERTICES)
        self.live = bytearray(BANKS * WORDS)
        self.decoder_roots = ({}, {})

        self.exit = None
        self.figures = {}
        self.cycles = {}
        self.round_cycles = []
        self.closing_cycles = 0
        self.scan_floor = 0
        self.corrections = bytearray(VERTICES)
        self.full_edges = set()

    def run(self):
        self.load()
        self.grow()
        self.peel()
        self.drain()
        return self

    # UNION-FIND

    def write(self, vertex):
        self.written[vertex] = 1
        self.live[word_index(vertex)] = 1

    def find(self, vertex, local):
        """Find with path halving. Returns the root and the chain of reads."""
        parent = self.parent
        path = [vertex]
        node = vertex
        while parent[node] != node:
            node = parent[node]
            path.append(node)
        steps = [] if local else [(READ, vertex)]
        for hop in range(1, len(path)):
            steps.append((READ, path[hop]))
            if hop % 2 == 1 and hop + 1 < len(path):
                parent[path[hop - 1]] = path[hop + 1]
                steps.append((HALVE, path[hop - 1]))
        return node, steps

    def merge(self, start, size, parity, boundary):
        parent = self.parent
        steps = []
        node = start
        while parent[node] != node:
            steps.append((READ, node))
            node = parent[node]
        steps.append((MODIFY, node))
        steps.append((RESPONSE, None))
        self.size[node] = min(SIZE_MAX, self.size[node] + size)
        self.parity[node] ^= parity
        self.boundary[node] |= boundary
        self.write(node)
        return steps

    def union(self, first, second):
        """Union by size of two vertices, the first already read by the origin bank."""
        first_root, steps = self.find(first, local=True)
        if steps:
            steps.append((RESPONSE, None))
        second_root, second_steps = self.find(second, local=False)
        steps += second_steps
        steps.append((RESPONSE, None))
        if first_root == second_root:
            return steps, False
        if (self.size[first_root], first_root) < (self.size[second_root], second_root):
            linked, larger = first_root, second_root
        else:
            linked, larger = second_root, first_root
        self.parent[linked] = larger
        self.write(linked)
        steps += [(MODIFY, linked), (RESPONSE, None)]
        steps += self.merge(larger, self.size[linked], self.parity[linked], self.boundary[linked])
        steps.append((LOCAL, first))
        return steps, True

    def root_of(self, vertex):
        parent = self.parent
        while parent[vertex] != vertex:
            vertex = parent[vertex]
        return vertex

    # TIME FACES

    def face_of(self, vertex):
        """State and pending arrays of the vertex's face edge and its slot, or None."""
        # The upper face edge of a round-63 vertex is kept in its N state, since round 63 has no N edge.
        if vertex < COLUMNS and self.lower_face:
            return self.lower, self.lower_pending, vertex
        if vertex >= UPPER_ROW and self.upper_face:
            return self.north, self.north_pending, vertex
        return None

    def grow_face(self, vertex):
        """One step of the vertex's face edge. Returns None, or whether the edge became full."""
        face = self.face_of(vertex)
        if face is None:
            return None
        states, pending, slot = face
        if states[slot] >= FULL:
            return None
        states[slot] = FULL if self.timing.step == "full" else states[slot] + 1
        if states[slot] == FULL:
            pending[slot] = 1
            return True
        return False

    def face_merge(self, vertex):
        """A full face edge joins the forest and gives the vertex's cluster its boundary."""
        states, pending, slot = self.face_of(vertex)
        pending[slot] = 0
        states[slot] = FOREST
        if self.parent[vertex] == vertex:
            self.boundary[vertex] = 1
            self.write(vertex)
            return []
        return self.merge(self.parent[vertex], 0, 0, 1)

    def live_words(self):
        return [[index for index in range(bank * WORDS, (bank + 1) * WORDS) if self.live[index]]
                for bank in range(BANKS)]

    def scan_order(self):
        for address in range(WORDS):
            for bank in range(BANKS):
                index = (bank << 8) | address
                if self.live[index]:
                    yield index

    # LOAD

    def load(self):
        accepted = ([], [])
        ignored = 0
        for side in (LEFT, RIGHT):
            for record in self.streams[side]:
                if record.growth >= 2:
                    accepted[side].append(record)
                else:
                    ignored += 1

        order = []
        for position in range(max(len(accepted[LEFT]), len(accepted[RIGHT]))):
            for side in (LEFT, RIGHT):
                if position < len(accepted[side]):
                    order.append((side, position, accepted[side][position]))

        operations = []
        for side, position, record in order:
            vertex = record.vertex
            roots = self.decoder_roots[side]
            self.record_root[side][vertex] = record.root
            if record.root not in roots:
                roots[record.root] = DecoderRoot(record.parity, record.boundary, vertex)
                operations.append((side, position, vertex) + self.new_root(vertex, side, record))
            else:
                mapped = roots[record.root].mapped
                operations.append((side, position, vertex) + self.child(vertex, mapped, side, record.root))

        self.figures["records"] = len(order)
        self.figures["ignored"] = ignored
        self.cycles["load"] = self.load_cycles(operations) if self.timed else 0

    def new_root(self, vertex, side, record):
        self.write(vertex)
        self.member[side][vertex] = 1
        self.root_number[side][vertex] = record.root
        if self.parent[vertex] == vertex:
            self.parity[vertex] ^= record.parity
            self.boundary[vertex] |= record.boundary
            return True, []
        steps = self.merge(self.parent[vertex], 0, record.parity, record.boundary)
        return True, steps

    def child(self, vertex, mapped, side, root):
        singleton = (self.parent[vertex] == vertex and self.size[vertex] == 1
                     and not self.member[LEFT][vertex] and not self.member[RIGHT][vertex])
        if singleton:
            self.parent[vertex] = mapped
            self.member[side][vertex] = 1
            self.root_number[side][vertex] = root
            self.write(vertex)
            return True, self.merge(mapped, 1, 0, 0)
        steps, linked = self.union(vertex, mapped)
        if linked:
            self.member[side][vertex] = 1
            self.root_number[side][vertex] = root
            self.write(vertex)
        return False, steps

    def load_cycles(self, operations):
        timing = self.timing
        clock = Pass(timing)
        lanes = timing.record_lanes
        last_record = [-1] * lanes
        last_sequencer = [-1] * lanes
        sequencer_times = [[] for _ in range(lanes)]
        bank_taken = [[] for _ in range(BANKS)]
        bank_next = [0] * BANKS

        for side, position, vertex, writes, steps in operations:
            bank = bank_of(vertex)
            lane = side if lanes > 1 else 0

            # ingress, one root-map access a cycle a side
            record = max(last_record[lane] + 1, position + 1)
            if len(sequencer_times[lane]) >= 4:
                record = max(record, sequencer_times[lane][-4])

            # sequencer to the bank's command buffer
            sequencer = max(record + 1, last_sequencer[lane] + 1)
            if len(bank_taken[bank]) >= 4:
                sequencer = max(sequencer, bank_taken[bank][-4])
            last_record[lane] = record
            last_sequencer[lane] = sequencer
            sequencer_times[lane].append(sequencer)

            # bank, one command a cycle
            read = clock.sram[bank].take(max(sequencer + 1, bank_next[bank]))
            start = read
            if writes:
                clock.write(bank, read, word_index(vertex))
            if steps:
                start = clock.acquire(bank, read)
                clock.release(bank, clock.chain(bank, start, steps))
            bank_next[bank] = start + 1
            bank_taken[bank].append(start)

        return max(clock.finish(), max(last_sequencer)) + timing.quiesce

    # GROW

    def grow(self):
        timing = self.timing
        if timing.growth == "frontier":
            self.frontier_grow()
            self.mark_full_edges()
            return
        rounds = 0
        grow_passes = 0
        while True:
            active, query_cycles = self.query_pass()
            if not active:
                self.exit = RESOLVED
                self.closing_cycles = query_cycles
                break
            if rounds == self.max_rounds:
                self.exit = ROUND_LIMIT
                self.closing_cycles = query_cycles
                break
            changed, grow_cycles = self.grow_pass()
            grow_passes += 1
            if not changed:
                self.exit = STUCK
                self.closing_cycles = query_cycles + grow_cycles
                break
            union_cycles = self.union_pass()
            rounds += 1
            self.round_cycles.append(query_cycles + grow_cycles + union_cycles)

        self.figures["rounds"] = grow_passes
        self.cycles["grow"] = sum(self.round_cycles) + self.closing_cycles
        self.mark_full_edges()

    def mark_full_edges(self):
        for vertex in range(VERTICES):
            if self.east[vertex] >= FULL:
                self.full_edges.add((vertex, EDGE_E))
            if self.north[vertex] >= FULL:
                self.full_edges.add((vertex, EDGE_N if vertex < UPPER_ROW else FACE))
            if vertex < COLUMNS and self.lower[vertex] >= FULL:
                self.full_edges.add((vertex, FACE))

    def pass_floor(self):
        """Cycles of a pass that only scans its live words, one a cycle, with no other work."""
        longest = max(sum(self.live[bank * WORDS:(bank + 1) * WORDS]) for bank in range(BANKS))
        self.scan_floor += self.timing.command + longest + self.timing.quiesce

    def query_pass(self):
        self.pass_floor()
        chains = {}
        parent = self.parent
        count = 0
        for index in self.scan_order():
            for vertex in word_vertices(index):
                if parent[vertex] == vertex:
                    root = vertex
                else:
                    root, steps = self.find(vertex, local=True)
                    chains[vertex] = steps + [(RESPONSE, None), (LOCAL, vertex)]
                answer = 1 if self.parity[root] and not self.boundary[root] else 0
                self.active[vertex] = answer
                count += answer
        if not self.timed:
            return count, 0

        clock = Pass(self.timing)

        def visit(bank, index, read):
            clock.write(bank, read, index)
            cycle = read
            for vertex in word_vertices(index):
                steps = chains.get(vertex)
                if steps:
                    cycle = clock.acquire(bank, cycle)
                    clock.release(bank, clock.chain(bank, cycle, steps))
            return cycle + 1

        cycles = clock.scan(self.live_words(), visit)
        return count, self.timing.command + cycles + self.timing.quiesce

    def grow_pass(self):
        self.pass_floor()
        words = self.live_words()
        changed = False
        for index in self.scan_order():
            for vertex in word_vertices(index):
                if not self.active[vertex]:
                    continue
                for direction in (DIR_E, DIR_N, DIR_W, DIR_S):
                    if neighbour(vertex, direction) is None:
                        continue
                    owner, edge = edge_of(vertex, direction)
                    states = self.east if edge == EDGE_E else self.north
                    self.write(owner)
                    if states[owner] < FULL:
                        states[owner] = FULL if self.timing.step == "full" else states[owner] + 1
                        changed = True
                        if states[owner] == FULL:
                            pending = self.east_pending if edge == EDGE_E else self.north_pending
                            pending[owner] = 1
                if self.grow_face(vertex) is not None:
                    changed = True
        if not self.timed:
            return changed, 0

        clock = Pass(self.timing)

        def visit(bank, index, read):
            resume = read + 1
            grew = False
            for vertex in word_vertices(index):
                if not self.active[vertex]:
                    continue
                grew = True
                for direction in (DIR_W, DIR_S):
                    if neighbour(vertex, direction) is not None:
                        owner, _ = edge_of(vertex, direction)
                        arrival = clock.send(bank, read)
                        clock.modify(bank_of(owner), arrival, word_index(owner))
                        resume = max(resume, arrival - self.timing.hop - 1)
            if grew:
                clock.write(bank, read, index)
            return resume

        cycles = clock.scan(words, visit)
        return changed, self.timing.command + cycles + self.timing.quiesce

    def union_pass(self):
        pending = []
        for index in self.scan_order():
            for vertex in word_vertices(index):
                if self.east_pending[vertex]:
                    pending.append((vertex, EDGE_E))
                    self.east_pending[vertex] = 0
                if self.north_pending[vertex] and vertex < UPPER_ROW:
                    pending.append((vertex, EDGE_N))
                    self.north_pending[vertex] = 0
                face = self.face_of(vertex)
                if face is not None and face[1][vertex]:
                    pending.append((vertex, FACE))
        self.pass_floor()
        scan = list(pending)
        if self.union_random is not None:
            self.union_random.shuffle(pending)

        chains = {}
        for vertex, edge in pending:
            if edge == FACE:
                chains[(vertex, edge)] = self.face_merge(vertex)
                continue
            other = vertex + 1 if edge == EDGE_E else vertex + COLUMNS
            steps, linked = self.union(vertex, other)
            if linked:
                (self.east if edge == EDGE_E else self.north)[vertex] = FOREST
            chains[(vertex, edge)] = steps
        if not self.timed:
            return 0

        by_word = {}
        for vertex, edge in scan:
            by_word.setdefault(word_index(vertex), []).append((vertex, edge))

        clock = Pass(self.timing)

        def visit(bank, index, read):
            unions = by_word.get(index)
            if not unions:
                return read + 1
            clock.write(bank, read, index)
            cycle = read
            for key in unions:
                cycle = clock.acquire(bank, cycle)
                clock.release(bank, clock.chain(bank, cycle, chains[key]))
            return cycle + 1

        cycles = clock.scan(self.live_words(), visit)
        return self.timing.command + cycles + self.timing.quiesce

    # FRONTIER GROWTH

    def in_cluster(self, vertex):
        return (self.parent[vertex] != vertex or self.size[vertex] > 1
                or self.member[LEFT][vertex] or self.member[RIGHT][vertex])

    def open_edges(self, vertex):
        for direction in (DIR_E, DIR_N, DIR_W, DIR_S):
            if neighbour(vertex, direction) is None:
                continue
            owner, edge = edge_of(vertex, direction)
            if (self.east if edge == EDGE_E else self.north)[owner] < FULL:
                return True
        face = self.face_of(vertex)
        return face is not None and face[0][vertex] < FULL

    def cluster_active(self, root):
        return self.parity[root] and not self.boundary[root]

    def any_active(self):
        return any(self.parent[vertex] == vertex and self.cluster_active(vertex)
                   and self.in_cluster(vertex) for vertex in range(VERTICES))

    def classify(self, vertex, root):
        if not self.open_edges(vertex):
            return "interior"
        if self.cluster_active(root):
            return "grow"
        if self.boundary[root]:
            return "drop"
        return "sleep"

    def settle(self, vertex, decision):
        if decision == "grow" and self.open_edges(vertex):
            self.awake.add(vertex)
            return
        self.awake.discard(vertex)
        if decision == "sleep":
            self.sleepers.add(vertex)

    def merge_path(self, start):
        steps = []
        node = start
        while self.parent[node] != node:
            steps.append((READ, node))
            node = self.parent[node]
        return steps + [(MODIFY, node), (RESPONSE, None)]

    def frontier_grow(self):
        self.awake = set()
        self.known = set()
        self.sleepers = set()
        self.frontier_stats = Counter()
        self.sleeper_entries = 0
        self.awake_words = []
        query_cycles = self.frontier_query()
        self.closing_cycles = query_cycles
        rounds = 0
        broadcast = set()
        while True:
            if not self.any_active():
                self.exit = RESOLVED
                break
            if rounds == self.max_rounds:
                self.exit = ROUND_LIMIT
                break
            changed, cycles, broadcast = self.frontier_round(broadcast)
            rounds += 1
            self.round_cycles.append(cycles)
            if not changed:
                self.exit = STUCK
                break
        self.figures["rounds"] = rounds
        self.cycles["grow"] = query_cycles + sum(self.round_cycles)

    def frontier_query(self):
        """One pass over the loaded words: roots latch their answer, members find their root."""
        plan = {}
        for index in self.scan_order():
            entries = []
            for vertex in word_vertices(index):
                if not self.written[vertex] or not self.in_cluster(vertex):
                    continue
                if self.parent[vertex] == vertex:
                    root, steps, key = vertex, None, None
                else:
                    key = self.parent[vertex]
                    root, steps = self.find(vertex, local=True)
                decision = self.classify(vertex, root)
                self.settle(vertex, decision)
                if decision == "grow":
                    self.known.add(vertex)
                entries.append((key, steps))
            plan[index] = entries
        self.frontier_stats["query vertices"] += sum(len(entries) for entries in plan.values())
        if not self.timed:
            return 0

        clock = Pass(self.timing)
        caches = [OrderedDict() for _ in range(BANKS)]

        def visit(bank, index, read):
            clock.write(bank, read, index)
            cycle = read
            for key, steps in plan.get(index, ()):
                if steps is None:
                    continue
                answer = self.cached(caches[bank], key)
                if answer is not None:
                    self.frontier_stats["query hits"] += 1
                    clock.modify(bank, max(read, answer), index)
                    continue
                cycle = clock.acquire(bank, cycle)
                free = clock.chain(bank, cycle, steps + [(RESPONSE, None), (LOCAL, word_vertices(index)[0])])
                clock.release(bank, free)
                self.remember(caches[bank], key, free)
            return cycle + 1

        cycles = clock.scan(self.live_words(), visit)
        return self.timing.command + cycles + self.timing.quiesce

    def cached(self, cache, key):
        if key in cache:
            cache.move_to_end(key)
            return cache[key]
        return None

    def remember(self, cache, key, cycle):
        cache[key] = cycle
        if len(cache) > self.timing.answer_cache:
            cache.popitem(last=False)

    def frontier_round(self, broadcast):
        timing = self.timing
        full = timing.step == "full"
        stats = self.frontier_stats

        # wake and release sleepers from the broadcast
        woken = set()
        for vertex in list(self.sleepers):
            root = self.root_of(vertex)
            if self.cluster_active(root):
                self.sleepers.discard(vertex)
                self.awake.add(vertex)
                woken.add(vertex)
            elif self.boundary[root]:
                self.sleepers.discard(vertex)
        stats["woken"] += len(woken)

        # answers as at round start
        decisions = {}
        for vertex in self.awake:
            parent = self.parent[vertex]
            root = self.root_of(vertex)
            lookup = None
            if parent != vertex and vertex not in self.known and vertex not in woken:
                if full:
                    lookup = [(READ, parent), (RESPONSE, None)]
                else:
                    path = []
                    node = parent
                    while True:
                        path.append((READ, node))
                        if self.parent[node] == node:
                            break
                        node = self.parent[node]
                    lookup = path + [(RESPONSE, None)]
            hint_ok = parent != vertex or self.size[vertex] >= 2
            decisions[vertex] = (self.classify(vertex, root), lookup, parent, hint_ok)
        self.known = set()

        words = {}
        for vertex in self.awake:
            words.setdefault(word_index(vertex), []).append(vertex)
        order = sorted(words, key=lambda index: (index & 255, index >> 8))
        self.awake_words.append(max(sum(1 for index in words if index >> 8 == bank) for bank in range(BANKS)))

        # growth and joins in scan order
        changed = False
        changed_roots = set()
        joined = set()
        events = {}
        for index in order:
            records = []
            for vertex in sorted(words[index]):
                decision, lookup, hint, hint_ok = decisions[vertex]
                actions = []
                if decision == "grow":
                    for direction in (DIR_E, DIR_N, DIR_W, DIR_S):
                        other = neighbour(vertex, direction)
                        if other is None:
                            continue
                        owner, edge = edge_of(vertex, direction)
                        states = self.east if edge == EDGE_E else self.north
                        self.write(owner)
                        if states[owner] >= FULL:
                            if direction in (DIR_W, DIR_S):
                                actions.append((direction, other, owner, "none", None))
                            continue
                        states[owner] = FULL if full else states[owner] + 1
                        changed = True
                        if states[owner] < FULL:
                            actions.append((direction, other, owner, "grow", None))
                            continue
                        kind, steps = self.frontier_join(vertex, other, owner, edge, hint, hint_ok,
                                                         changed_roots, joined)
                        stats[kind] += 1
                        actions.append((direction, other, owner, kind, steps))
                    grown = self.grow_face(vertex)
                    if grown is not None:
                        changed = True
                        if grown:
                            steps = self.frontier_face(vertex, hint, changed_roots)
                            stats["face"] += 1
                            actions.append((FACE, None, vertex, "face", steps))
                records.append((vertex, decision, lookup, hint, actions))
            events[index] = records

        for vertex, (decision, _, _, _) in decisions.items():
            self.settle(vertex, decision)
        for vertex in joined:
            if vertex not in self.sleepers and self.open_edges(vertex):
                self.awake.add(vertex)
        self.sleeper_entries = max(self.sleeper_entries, max(
            len({(word_index(vertex), self.root_of(vertex)) for vertex in self.sleepers if vertex & 3 == bank})
            for bank in range(BANKS)))
        stats["broadcast"] += len(broadcast)
        if not self.timed:
            return changed, 0, changed_roots

        clock = Pass(timing)
        hop = timing.hop
        start = timing.command + len(broadcast)
        for position, root in enumerate(sorted(broadcast)):
            clock.modify(bank_of(root), timing.command + position, word_index(root))
        caches = [OrderedDict() for _ in range(BANKS)]
        opened = [{} for _ in range(BANKS)]
        scan_end = [start] * BANKS

        # Size adds wait in a per-bank table, one entry per hint, until the bank's scan is over.
        def defer(bank, hint, cycle, steps):
            entry = opened[bank].get(hint)
            if entry is not None:
                stats["merges coalesced"] += 1
                entry[0] = max(entry[0], cycle)
                return
            opened[bank][hint] = [cycle, steps]

        def visit(bank, index, read):
            resume = read + 1
            cycle = read
            written = False
            answered = 0
            for vertex, decision, lookup, hint, actions in events[index]:
                when = read
                if lookup is not None:
                    answer = self.cached(caches[bank], hint)
                    if answer is None:
                        stats["lookups"] += 1
                        cycle = clock.acquire(bank, cycle)
                        answer = clock.chain(bank, cycle, lookup)
                        clock.release(bank, answer)
                        self.remember(caches[bank], hint, answer)
                        resume = max(resume, cycle + 1)
                    else:
                        stats["lookup hits"] += 1
                    when = max(read, answer)
                    answered = max(answered, when)
                elif decision != "interior":
                    written = True
                for direction, other, owner, kind, steps in actions:
                    if direction == FACE:
                        if kind == "face" and steps:
                            context = clock.acquire(bank, when)
                            resume = max(resume, context + 1 - (when - read))
                            clock.release(bank, clock.chain(bank, context, steps))
                        continue
                    if direction in (DIR_W, DIR_S):
                        stats["grow requests"] += 1
                        if kind == "none":
                            stats["grow requests to full edges"] += 1
                        arrival = clock.send(bank, when)
                        resume = max(resume, arrival - hop - 1)
                        target = bank_of(owner)
                        if kind == "none":
                            clock.sram[target].take(arrival)
                            continue
                        owner_read = clock.modify(target, arrival, word_index(owner))
                        if kind == "shortcut":
                            defer(target, hint, owner_read, steps)
                        elif kind in ("union", "same"):
                            context = clock.acquire(target, owner_read)
                            clock.release(target, clock.chain(target, context, steps))
                        continue
                    if kind in ("grow", "none"):
                        continue
                    context = clock.acquire(bank, when)
                    resume = max(resume, context + 1 - (when - read))
                    if kind == "redundant":
                        free = clock.chain(bank, context, [(READ, other), (RESPONSE, None)])
                    elif kind == "shortcut":
                        arrival = clock.send(bank, context)
                        other_read = clock.modify(bank_of(other), arrival, word_index(other))
                        defer(bank_of(other), hint, other_read, steps)
                        free = other_read + hop
                        answered = max(answered, free)
                    else:
                        free = clock.chain(bank, context, [(MODIFY, other)] + steps + [(RESPONSE, None)])
                        answered = max(answered, free)
                    clock.release(bank, free)
            # The word stays in the pending-write buffer until its joins answer, so the forest
            # marks of E and N go out with the growth in one write.
            if answered:
                clock.write(bank, answered, index)
            elif written:
                clock.write(bank, read, index)
            scan_end[bank] = max(scan_end[bank], read)
            return resume

        words_by_bank = [sorted(index for index in order if index >> 8 == bank) for bank in range(BANKS)]
        queue = [(start, bank, 0) for bank in range(BANKS) if words_by_bank[bank]]
        heapq.heapify(queue)
        while queue:
            cycle, bank, position = heapq.heappop(queue)
            read = clock.sram[bank].take(cycle)
            resume = visit(bank, words_by_bank[bank][position], read)
            if position + 1 < len(words_by_bank[bank]):
                heapq.heappush(queue, (max(read + 1, resume), bank, position + 1))
        for bank in range(BANKS):
            for cycle, steps in opened[bank].values():
                stats["merges"] += 1
                context = clock.acquire(bank, max(cycle, scan_end[bank]) + 1)
                clock.release(bank, clock.chain(bank, context, steps))
        stats["sram cycles"] += sum(sum(port.busy) for port in clock.sram)
        return changed, max(start, clock.finish()) + timing.quiesce, changed_roots

    def frontier_face(self, vertex, hint, changed_roots):
        """A full face edge at grow time: the boundary merge-add goes to the grower's root hint."""
        root = self.root_of(vertex)
        changed_roots.add(root)
        local = self.parent[vertex] == vertex
        self.face_merge(vertex)
        if local:
            return None
        return self.merge_path(hint if hint != vertex else self.parent[vertex])

    def frontier_join(self, vertex, other, owner, edge, hint, hint_ok, changed_roots, joined):
        """Union of a newly full edge at its far end, with the grower's root hint."""
        states = self.east if edge == EDGE_E else self.north
        if other == hint or self.parent[other] == hint:
            return "redundant", None
        fresh = not self.in_cluster(other)
        if self.parent[other] == other and self.size[other] == 1 and hint_ok:
            charged = self.parity[other] or self.boundary[other] or not fresh
            self.parent[other] = hint
            self.write(other)
            steps = self.merge_path(hint)
            root = self.root_of(hint)
            self.size[root] = min(SIZE_MAX, self.size[root] + 1)
            self.parity[root] ^= self.parity[other]
            self.boundary[root] |= self.boundary[other]
            self.write(root)
            states[owner] = FOREST
            if charged:
                changed_roots.update((other, root))
            if fresh:
                joined.add(other)
            return "shortcut", steps
        first, second = self.root_of(other), self.root_of(vertex)
        steps, linked = self.union(other, vertex)
        if steps and steps[-1][0] == LOCAL:
            steps = steps[:-1]
        if linked:
            states[owner] = FOREST
            if not fresh or self.parity[first] or self.boundary[first]:
                changed_roots.update((first, second))
            if fresh:
                joined.add(other)
        return ("union" if linked else "same"), steps


    # PEEL

    def peel(self):
        peel = Peel(self)
        peel.run()
        self.corrections = peel.corrections
        self.face_releases = peel.face_releases
        self.figures["residual"] = peel.residual
        self.peel_cycles = peel.cycles
        self.cycles["peel"] = sum(peel.cycles.values())

    def count_clusters(self):
        clusters = odd = boundary = links = 0
        for vertex in range(VERTICES):
            if self.parent[vertex] != vertex:
                links += 1
                continue
            if self.size[vertex] > 1 or self.member[LEFT][vertex] or self.member[RIGHT][vertex]:
                clusters += 1
                if self.boundary[vertex]:
                    boundary += 1
                elif self.parity[vertex]:
                    odd += 1
        self.figures["clusters"] = clusters
        self.figures["odd"] = odd
        self.figures["boundary"] = boundary
        self.figures["links"] = links

    # DRAIN

    def drain(self):
        self.cycles["drain"] = BEATS + self.timing.drain_latency
        self.cycles["window"] = sum(self.cycles[phase] for phase in ("load", "grow", "peel", "drain"))
        self.figures["cycles"] = self.cycles["load"] + self.cycles["grow"] + self.cycles["peel"]

    def shape(self):
        clusters = [self.size[vertex] for vertex in range(VERTICES) if self.parent[vertex] == vertex]
        return {
            "decoder roots": len(self.decoder_roots[LEFT]) + len(self.decoder_roots[RIGHT]),
            "boundary roots": sum(root.boundary for side in (LEFT, RIGHT)
                                  for root in self.decoder_roots[side].values()),
            "live words per bank": max(len(words) for words in self.live_words()),
            "largest cluster": max(clusters),
            "forest edges": self.east.count(FOREST) + self.north.count(FOREST) + self.lower.count(FOREST),
            "member edges": sum(self.member[LEFT]) + sum(self.member[RIGHT]),
        }

    def beats(self):
        corrections = self.corrections
        beats = []
        for beat in range(BEATS):
            value = 0
            for slot in range(32):
                value |= corrections[32 * beat + slot] << (4 * slot)
            beats.append(value)
        return beats


# PEEL

class PeelRoot:
    __slots__ = ("side", "number", "charge", "boundary", "members", "sent")

    def __init__(self, side, number, charge, boundary):
        self.side = side
        self.number = number
        self.charge = charge
        self.boundary = boundary
        self.members = set()
        self.sent = False


class Peel:
    """Preparation, leaf peeling, boundary release and residual check, with their cycles."""

    def __init__(self, window):
        self.window = window
        self.timing = window.timing
        self.edges = bytearray(VERTICES)
        self.charge = bytearray(VERTICES)
        self.corrections = bytearray(VERTICES)
        self.roots = ({}, {})
        self.cycles = {}
        self.residual = 0
        self.words = window.live_words()

    def run(self):
        window = self.window
        timing = self.timing
        window.count_clusters()

        # ingress preparation
        for side in (LEFT, RIGHT):
            for number, root in sorted(window.decoder_roots[side].items()):
                self.roots[side][number] = PeelRoot(side, number, root.charge, root.boundary)
        seen = max(len(self.roots[LEFT]), len(self.roots[RIGHT]))
        self.cycles["ingress preparation"] = timing.command + 2 * seen + timing.quiesce
        merged = timing.peel == "merged"
        if merged:
            # The root maps are idle during growth, so the ingress clears them then.
            self.cycles["ingress preparation"] = 0

        # bank preparation
        for bank_words in self.words:
            for index in bank_words:
                for vertex in word_vertices(index):
                    bits = 0
                    if window.east[vertex] == FOREST:
                        bits |= 1 << DIR_E
                    if window.north[vertex] == FOREST:
                        bits |= 1 << DIR_N
                    if vertex < COLUMNS and window.lower[vertex] == FOREST:
                        bits |= 1 << DIR_S
                    for side in (LEFT, RIGHT):
                        if window.member[side][vertex]:
                            bits |= 1 << SIDE_DIRECTION[side]
                            root = self.roots[side][window.root_number[side][vertex]]
                            root.members.add(vertex)
                    self.edges[vertex] = bits
        if not merged:
            self.cycles["bank preparation"] = self.preparation_cycles()

        # forest links
        for bank_words in self.words:
            for index in bank_words:
                for vertex in word_vertices(index):
                    if self.edges[vertex] & (1 << DIR_E):
                        self.edges[vertex + 1] |= 1 << DIR_W
                    if self.edges[vertex] & (1 << DIR_N) and vertex < UPPER_ROW:
                        self.edges[vertex + COLUMNS] |= 1 << DIR_S
        if merged:
            self.cycles["bank preparation"] = self.merged_preparation_cycles()
            self.cycles["links"] = 0
        else:
            self.cycles["links"] = self.links_cycles()

        # leaves
        events = PeelEvents(self)
        for bank in range(BANKS):
            if self.words[bank]:
                events.push(timing.command, events.bank_scan, bank, 0, 0, False)
        for side in (LEFT, RIGHT):
            order = [self.roots[side][number] for number in sorted(self.roots[side])]
            if order:
                events.push(timing.command, events.root_scan, order, 0)
        self.cycles["leaves"] = events.run() + timing.quiesce

        # boundary release
        # Boundary roots of degree 1 go first, then one face edge of the first bank that holds one, and
        # the ingress is asked again after each.
        release = 0
        self.face_releases = []
        while True:
            cycles, root = self.release_search()
            release += timing.command + cycles + 2
            events = PeelEvents(self)
            if root is not None:
                events.push(timing.command + cycles, events.root_leaf, root)
            else:
                vertex = self.face_search()
                if vertex is None:
                    break
                self.face_releases.append(vertex)
                events.push(timing.command + 1, events.face_release, vertex)
            release += events.run() + timing.quiesce
        self.cycles["release"] = release

        # residual check
        self.residual = sum(self.charge[vertex] for bank_words in self.words
                            for index in bank_words for vertex in word_vertices(index))
        clock = Pass(timing)
        self.cycles["check"] = timing.command + clock.scan(self.words, lambda *_: 0) + timing.quiesce
        if merged:
            # per-bank charge counters, read by the sequencer after the last release
            self.cycles["check"] = 0

    def degree(self, vertex):
        return bin(self.edges[vertex]).count("1")

    def face_edge(self, vertex):
        """Peel direction of the vertex's face edge if it is still in the forest, else None."""
        if vertex < COLUMNS and self.edges[vertex] & (1 << DIR_S):
            return DIR_S
        if vertex >= UPPER_ROW and self.edges[vertex] & (1 << DIR_N):
            return DIR_N
        return None

    def face_flags(self):
        """sts_face of each bank."""
        flags = [False] * BANKS
        for vertex in list(range(COLUMNS)) + list(range(UPPER_ROW, VERTICES)):
            if self.face_edge(vertex) is not None:
                flags[bank_of(vertex)] = True
        return flags

    def face_search(self):
        """CMD_RELEASE to the first bank with sts_face: its lowest vertex with a face edge in the forest."""
        for bank in range(BANKS):
            for vertex in list(range(bank, COLUMNS, BANKS)) + list(range(UPPER_ROW + bank, VERTICES, BANKS)):
                if self.face_edge(vertex) is not None:
                    return vertex
        return None

    def release_search(self):
        counts = [len(self.roots[LEFT]), len(self.roots[RIGHT])]
        for side in (LEFT, RIGHT):
            for position, number in enumerate(sorted(self.roots[side])):
                root = self.roots[side][number]
                if root.boundary and not root.sent and len(root.members) == 1:
                    if side == LEFT:
                        return position + 1, root
                    return max(counts[LEFT], position + 1), root
        return max(counts), None

    def preparation_cycles(self):
        window = self.window
        clock = Pass(self.timing)

        def visit(bank, index, read):
            clock.write(bank, read, index)
            resume = read + 1
            for vertex in word_vertices(index):
                for side in (LEFT, RIGHT):
                    if window.member[side][vertex]:
                        taken = clock.update(bank, read)
                        clock.root_map_modify(side, window.root_number[side][vertex], taken)
                        resume = max(resume, taken - 4)
            return resume

        return self.timing.command + clock.scan(self.words, visit) + self.timing.quiesce

    def merged_preparation_cycles(self):
        """Layout conversion and REQ_SETWS in one scan. UPD_VDEG went to the ingress during growth."""
        clock = Pass(self.timing)

        def visit(bank, index, read):
            clock.write(bank, read, index)
            resume = read + 1
            for vertex in word_vertices(index):
                for direction, other in ((DIR_E, vertex + 1), (DIR_N, vertex + COLUMNS)):
                    if self.edges[vertex] & (1 << direction) and not is_face(vertex, direction):
                        arrival = clock.send(bank, read)
                        clock.modify(bank_of(other), arrival, word_index(other))
                        resume = max(resume, arrival - self.timing.hop - 1)
            return resume

        return self.timing.command + clock.scan(self.words, visit) + self.timing.quiesce

    def links_cycles(self):
        clock = Pass(self.timing)

        def visit(bank, index, read):
            resume = read + 1
            for vertex in word_vertices(index):
                for direction, other in ((DIR_E, vertex + 1), (DIR_N, vertex + COLUMNS)):
                    if self.edges[vertex] & (1 << direction) and not is_face(vertex, direction):
                        arrival = clock.send(bank, read)
                        clock.modify(bank_of(other), arrival, word_index(other))
                        resume = max(resume, arrival - self.timing.hop - 1)
            return resume

        return self.timing.command + clock.scan(self.words, visit) + self.timing.quiesce


class PeelEvents:
    """Event-ordered leaf peeling over the banks and the ingress."""

    def __init__(self, peel):
        self.peel = peel
        self.window = peel.window
        self.timing = peel.timing
        self.clock = Pass(peel.timing)
        self.queue = []
        self.sequence = 0
        self.now = 0
        self.busy = [0] * BANKS
        self.waiting = [deque() for _ in range(BANKS)]

    def push(self, cycle, handler, *arguments):
        self.sequence += 1
        heapq.heappush(self.queue, (cycle, self.sequence, handler, arguments))

    def run(self):
        while self.queue:
            cycle, _, handler, arguments = heapq.heappop(self.queue)
            self.now = cycle
            handler(cycle, *arguments)
        return max(self.now, self.clock.finish())

    def read_slot(self, port, cycle, handler, *arguments):
        """Takes the port in this cycle, or moves the event to the port's next free cycle."""
        free = port.free_from(cycle)
        if free != cycle:
            self.push(free, handler, *arguments)
            return False
        port.mark(cycle)
        return True

    # contexts

    def try_acquire(self, bank):
        if self.busy[bank] < self.timing.contexts:
            self.busy[bank] += 1
            return True
        return False

    def release(self, bank, cycle):
        self.push(cycle, self.context_free, bank)

    def context_free(self, cycle, bank):
        self.busy[bank] -= 1
        if self.waiting[bank]:
            handler, arguments = self.waiting[bank].popleft()
            self.busy[bank] += 1
            self.push(cycle, handler, *arguments)

    # bank side

    def bank_scan(self, cycle, bank, position, slot, holding):
        peel = self.peel
        words = peel.words[bank]
        if slot == 0 and not holding:
            if not self.read_slot(self.clock.sram[bank], cycle, self.bank_scan, bank, position, 0, False):
                return
        vertices = word_vertices(words[position])
        sent = False
        while slot < 4:
            vertex = vertices[slot]
            if peel.degree(vertex) == 1:
                direction = peel.edges[vertex].bit_length() - 1
                if direction in (DIR_L, DIR_R) or is_face(vertex, direction):
                    if holding:
                        self.busy[bank] -= 1
                        self.wake(bank, cycle)
                        holding = False
                    self.leaf_send(cycle, vertex, None)
                    sent = True
                else:
                    if not holding and not self.try_acquire(bank):
                        self.waiting[bank].append((self.bank_scan, (bank, position, slot, True)))
                        if sent:
                            self.clock.write(bank, cycle, words[position])
                        return
                    holding = False
                    self.leaf_send(cycle, vertex, bank)
                    sent = True
            elif holding:
                self.busy[bank] -= 1
                self.wake(bank, cycle)
                holding = False
            slot += 1
        if sent:
            self.clock.write(bank, cycle, words[position])
        if position + 1 < len(words):
            self.push(cycle + 1, self.bank_scan, bank, position + 1, 0, False)

    def wake(self, bank, cycle):
        if self.waiting[bank] and self.busy[bank] < self.timing.contexts:
            handler, arguments = self.waiting[bank].popleft()
            self.busy[bank] += 1
            self.push(cycle, handler, *arguments)

    def leaf_send(self, cycle, vertex, origin):
        """A leaf gives up its last edge and sends its charge over it."""
        peel = self.peel
        direction = peel.edges[vertex].bit_length() - 1
        charge = peel.charge[vertex]
        peel.charge[vertex] = 0
        peel.edges[vertex] &= ~(1 << direction)
        bank = bank_of(vertex)
        if direction in (DIR_L, DIR_R):
            side = LEFT if direction == DIR_L else RIGHT
            taken = self.clock.update(bank, cycle)
            self.push(taken, self.root_receive, vertex, side, charge)
            if origin is not None:
                self.release(origin, cycle + self.timing.hop)
            return
        if is_face(vertex, direction):
            # The face node absorbs the charge, so nothing crosses the network.
            if charge:
                self.toggle(cycle, vertex, direction)
            if origin is not None:
                self.release(origin, cycle + 1)
            return
        other = neighbour(vertex, direction)
        arrival = self.clock.send(bank, cycle)
        self.push(arrival, self.peel_receive, other, OPPOSITE[direction], charge, vertex, origin)

    def toggle(self, cycle, vertex, direction):
        owner, edge = correction_bit(vertex, direction)
        taken = self.clock.update(bank_of(vertex), cycle)
        self.push(taken, self.bitmap_toggle, owner, edge)

    def peel_receive(self, cycle, vertex, direction, charge, sender, origin):
        peel = self.peel
        bank = bank_of(vertex)
        if not self.read_slot(self.clock.sram[bank], cycle, self.peel_receive,
                              vertex, direction, charge, sender, origin):
            return
        bit = 1 << direction
        if not peel.edges[vertex] & bit:
            if vertex < sender and charge:
                self.toggle(cycle, vertex, direction)
            self.release(origin, cycle + self.timing.hop)
            return
        peel.edges[vertex] &= ~bit
        peel.charge[vertex] ^= charge
        if charge:
            self.toggle(cycle, vertex, direction)
        self.clock.write(bank, cycle, word_index(vertex))
        if peel.degree(vertex) == 1:
            self.leaf_send(cycle, vertex, origin)
        else:
            self.release(origin, cycle + self.timing.hop)

    def vertex_receive(self, cycle, vertex, side, charge):
        """CMD_VPEEL: the vertex loses its edge to its decoder root on one side."""
        peel = self.peel
        bank = bank_of(vertex)
        if not self.read_slot(self.clock.sram[bank], cycle, self.vertex_receive, vertex, side, charge):
            return
        direction = SIDE_DIRECTION[side]
        bit = 1 << direction
        if not peel.edges[vertex] & bit:
            return
        peel.edges[vertex] &= ~bit
        peel.charge[vertex] ^= charge
        if charge:
            self.toggle(cycle, vertex, direction)
        self.clock.write(bank, cycle, word_index(vertex))
        self.leaf_onward(cycle, vertex)

    def face_release(self, cycle, vertex):
        """CMD_RELEASE: the face node acts as a leaf of charge 0 toward the vertex."""
        peel = self.peel
        bank = bank_of(vertex)
        if not self.read_slot(self.clock.sram[bank], cycle, self.face_release, vertex):
            return
        peel.edges[vertex] &= ~(1 << peel.face_edge(vertex))
        self.clock.write(bank, cycle, word_index(vertex))
        self.leaf_onward(cycle, vertex)

    def leaf_onward(self, cycle, vertex):
        """A vertex of degree 1 after an edge was taken away sends its charge over the last one."""
        peel = self.peel
        bank = bank_of(vertex)
        if peel.degree(vertex) != 1:
            return
        direction = peel.edges[vertex].bit_length() - 1
        if direction in (DIR_L, DIR_R) or is_face(vertex, direction):
            self.leaf_send(cycle, vertex, None)
        elif self.try_acquire(bank):
            self.leaf_send(cycle, vertex, bank)
        else:
            self.waiting[bank].append((self.leaf_resume, (vertex,)))

    def leaf_resume(self, cycle, vertex):
        bank = bank_of(vertex)
        if self.peel.degree(vertex) == 1:
            self.leaf_send(cycle, vertex, bank)
        else:
            self.busy[bank] -= 1
            self.wake(bank, cycle)

    # ingress side

    def root_scan(self, cycle, order, position):
        root = order[position]
        if not self.read_slot(self.clock.root_map[root.side], cycle, self.root_scan, order, position):
            return
        if len(root.members) == 1 and not root.boundary and not root.sent:
            self.root_leaf(cycle, root)
        if position + 1 < len(order):
            self.push(cycle + 1, self.root_scan, order, position + 1)

    def root_leaf(self, cycle, root):
        """A decoder root gives up its last member edge over the record output."""
        (member,) = root.members
        charge = root.charge
        root.charge = 0
        root.members.clear()
        root.sent = True
        sent = self.clock.record_out.take(cycle + 1)
        self.push(sent + 3, self.vertex_receive, member, root.side, charge)

    def root_receive(self, cycle, vertex, side, charge):
        """UPD_VPEEL: a decoder root loses its edge to a member vertex."""
        number = self.window.root_number[side][vertex]
        root = self.peel.roots[side][number]
        read = self.clock.root_map_modify(side, number, cycle)
        edge = SIDE_DIRECTION[side]
        if vertex not in root.members:
            if charge:
                self.bitmap_toggle(read, *edge_of(vertex, edge))
            return
        root.members.discard(vertex)
        root.charge ^= charge
        if charge:
            self.bitmap_toggle(read, *edge_of(vertex, edge))
        if len(root.members) == 1 and not root.boundary and not root.sent:
            self.root_leaf(read + 1, root)

    def bitmap_toggle(self, cycle, vertex, edge):
        self.peel.corrections[vertex] ^= 1 << edge
        self.clock.bitmap_toggle(vertex, cycle)


# CORRECTION PROPERTY

def face_of_bit(vertex, edge):
    """The vertex whose face edge a correction bit stands for, or None for an in-plane or crossing bit."""
    if edge == EDGE_N and vertex >= UPPER_ROW:
        return vertex
    if edge == EDGE_E and vertex & (COLUMNS - 1) == COLUMNS - 1:
        return vertex >> 6
    return None


def check_corrections(window, beats=None):
    """Returns the violations of the correction property, empty when the corrections hold."""
    if beats is None:
        bits = window.corrections
    else:
        bits = bytearray(VERTICES)
        for beat, value in enumerate(beats):
            for slot in range(32):
                bits[32 * beat + slot] = (value >> (4 * slot)) & 15

    cluster = {}
    for vertex in range(VERTICES):
        if window.written[vertex]:
            root = window.root_of(vertex)
            if window.size[root] > 1 or window.member[LEFT][root] or window.member[RIGHT][root]:
                cluster[vertex] = root
    resolved = {root for root in set(cluster.values())
                if window.boundary[root] or not window.parity[root]}

    violations = []
    syndrome = Counter()
    for vertex in range(VERTICES):
        for edge in range(4):
            if not bits[vertex] >> edge & 1:
                continue
            face = face_of_bit(vertex, edge)
            if face is not None:
                inside = (face, FACE) in window.full_edges and face in cluster
                if not inside:
                    violations.append(f"bit {edge} of vertex {vertex} lies on no face edge of a cluster")
                    continue
                # the face node absorbs any charge
                syndrome[("vertex", face)] ^= 1
                continue
            if edge in (EDGE_E, EDGE_N):
                other = neighbour(vertex, DIR_E if edge == EDGE_E else DIR_N)
                inside = (other is not None and (vertex, edge) in window.full_edges
                          and vertex in cluster and cluster.get(other) == cluster[vertex])
                node = ("vertex", other)
            else:
                side = LEFT if edge == EDGE_L else RIGHT
                number = window.record_root[side][vertex]
                inside = number >= 0 and vertex in cluster
                node = ("root", side, number)
            if not inside:
                violations.append(f"bit {edge} of vertex {vertex} lies on no edge of a cluster")
                continue
            syndrome[("vertex", vertex)] ^= 1
            syndrome[node] ^= 1

    for vertex, root in cluster.items():
        if root in resolved and syndrome[("vertex", vertex)]:
            violations.append(f"vertex {vertex} has syndrome 1")
    for side in (LEFT, RIGHT):
        members = {}
        for vertex in range(VERTICES):
            number = window.record_root[side][vertex]
            if number >= 0:
                members.setdefault(number, vertex)
        for number, decoder_root in window.decoder_roots[side].items():
            root = cluster.get(members.get(number))
            if root not in resolved or decoder_root.boundary:
                continue
            if syndrome[("root", side, number)] != decoder_root.charge:
                violations.append(f"decoder root {number} of side {side} has syndrome "
                                  f"{syndrome[('root', side, number)]}, charge {decoder_root.charge}")
    return violations


# WORKLOAD

def generate_side(rng, touch=0.05, longest=6, odd=0.5, boundary=0.1):
    """Records of one side at the design defect density, in runs along the cut sharing a root."""
    mean_run = (1 + longest) / 2
    start = 1 / (1 + mean_run * (1 - touch) / touch)
    records = []
    root = 0
    for row in range(ROWS):
        column = 0
        while column < COLUMNS:
            if root < 256 and rng.random() < start:
                length = min(rng.randint(1, longest), COLUMNS - column)
                parity = 1 if rng.random() < odd else 0
                touches = 1 if rng.random() < boundary else 0
                for offset in range(length):
                    records.append(Record(vertex_at(row, column + offset), root, parity, touches, 2))
                root += 1
                column += length
            else:
                column += 1
    return records


def generate_window(seed, index):
    rng = random.Random(f"{seed}:{index}")
    return generate_side(rng), generate_side(rng)


# CASE FILES

def read_cases(path):
    """Windows of a case file as (index, left records, right records)."""
    words = []
    with open(path) as file:
        for line in file:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    count, position = words[0], 1
    windows = []
    for _ in range(count):
        header = words[position]
        position += 1
        streams = ([], [])
        for side, length in ((LEFT, (header >> 16) & 0xFFFF), (RIGHT, header & 0xFFFF)):
            for word in words[position:position + length]:
                streams[side].append(Record((word >> 51) & 0xFFF, (word >> 43) & 0xFF, (word >> 42) & 1,
                                            (word >> 41) & 1, (word >> 39) & 3))
            position += length
        windows.append((header >> 32, streams[LEFT], streams[RIGHT]))
    if position != len(words):
        raise ValueError(f"{path}: {len(words) - position} words after the last window")
    return windows


# COMPARISON

def cluster_partition(window):
    groups = {}
    for vertex in range(VERTICES):
        if window.written[vertex] and window.in_cluster(vertex):
            groups.setdefault(window.root_of(vertex), []).append(vertex)
    return sorted(tuple(group) for group in groups.values())


def root_partition(window):
    groups = {}
    for side in (LEFT, RIGHT):
        for vertex in range(VERTICES):
            number = window.record_root[side][vertex]
            if number >= 0:
                groups.setdefault(window.root_of(vertex), set()).add((side, number))
    return sorted(tuple(sorted(group)) for group in groups.values())


def compare_clusters(left, right, window):
    """Which of the window's results differ from the reference model's half-edge growth."""
    reference = Window(left, right, max_rounds=window.max_rounds, timed=False, lower_face=window.lower_face,
                       upper_face=window.upper_face).run()
    return {"vertices": cluster_partition(reference) != cluster_partition(window),
            "roots": root_partition(reference) != root_partition(window),
            "corrections": bytes(reference.corrections) != bytes(window.corrections)}


# COMMAND LINE

def summary(values):
    return statistics.fmean(values), max(values)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Seixal-WSU reference model on the design-density workload")
    parser.add_argument("--windows", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--contexts", type=int, default=8, help="FIND_CONTEXTS")
    parser.add_argument("--max-rounds", type=int, default=MAX_ROUNDS, help="CTRL.MAX_ROUNDS")
    parser.add_argument("--lower-face", choices=("open", "closed"), default="open")
    parser.add_argument("--upper-face", choices=("open", "closed"), default="open")
    parser.add_argument("--hop", type=int, default=6, help="cycles from one find read to the next")
    parser.add_argument("--record-lanes", type=int, choices=(1, 2), default=1,
                        help="record operations a cycle from the ingress to the banks")
    parser.add_argument("--check", action="store_true", help="check the correction property of every window")
    parser.add_argument("--growth", choices=("passes", "frontier"), default="passes",
                        help="three passes over all live words, or frontier rounds")
    parser.add_argument("--step", choices=("half", "full"), default="half", help="growth of an edge per round")
    parser.add_argument("--peel", choices=("passes", "merged"), default="passes")
    parser.add_argument("--answer-cache", type=int, default=8, help="answer cache entries per bank")
    parser.add_argument("--update-inputs", type=int, choices=(1, 4), default=1, help="update inputs of the ingress")
    parser.add_argument("--cases", help="windows from a case file instead of the generator")
    parser.add_argument("--compare", action="store_true",
                        help="count windows whose clusters differ from half-edge growth")
    arguments = parser.parse_args(argv)

    timing = Timing(contexts=arguments.contexts, hop=arguments.hop, record_lanes=arguments.record_lanes,
                    growth=arguments.growth, step=arguments.step, peel=arguments.peel,
                    answer_cache=arguments.answer_cache,
                    update_inputs=arguments.update_inputs)
    frontier = Counter()
    awake_words = []
    sleeper_entries = []
    differ = Counter()
    phases = {phase: [] for phase in ("load", "grow", "peel", "drain", "window")}
    budgets = dict(BUDGETS, window=WINDOW_BUDGET)
    peel_steps = {}
    per_round = {}
    closing = []
    floors = []
    shapes = {}
    records = []
    rounds = Counter()
    exits = Counter()
    failures = 0

    if arguments.cases:
        windows = [(left, right) for _, left, right in read_cases(arguments.cases)]
    else:
        windows = [generate_window(arguments.seed, index) for index in range(arguments.windows)]
    for left, right in windows:
        window = Window(left, right, max_rounds=arguments.max_rounds, timing=timing,
                        lower_face=arguments.lower_face == "open", upper_face=arguments.upper_face == "open").run()
        for phase in phases:
            phases[phase].append(window.cycles[phase])
        for step, cycles in window.peel_cycles.items():
            peel_steps.setdefault(step, []).append(cycles)
        for number, cycles in enumerate(window.round_cycles, 1):
            per_round.setdefault(number, []).append(cycles)
        closing.append(window.closing_cycles)
        floors.append(window.scan_floor)
        for name, value in window.shape().items():
            shapes.setdefault(name, []).append(value)
        records.append(window.figures["records"])
        if arguments.growth == "frontier":
            frontier.update(window.frontier_stats)
            awake_words.append(max(window.awake_words, default=0))
            sleeper_entries.append(window.sleeper_entries)
        if arguments.compare:
            differ.update(compare_clusters(left, right, window))
        rounds[window.figures["rounds"]] += 1
        exits[window.exit] += 1
        if arguments.check and check_corrections(window):
            failures += 1

    source = arguments.cases if arguments.cases else f"seed {arguments.seed}"
    print(f"windows {len(windows)}, {source}, FIND_CONTEXTS {arguments.contexts}, "
          f"MAX_ROUNDS {arguments.max_rounds}, hop {arguments.hop} cycles, "
          f"record lanes {arguments.record_lanes}, faces lower {arguments.lower_face} upper {arguments.upper_face}")
    mean, worst = summary(records)
    print(f"records per window: mean {mean:.1f}, most {worst}")
    for name, values in shapes.items():
        mean, worst = summary(values)
        print(f"{name}: mean {mean:.1f}, most {worst}")
    print()
    print(f"{'phase':<8}{'budget':>8}{'mean':>10}{'worst':>9}{'over':>7}  verdict")
    for phase, values in phases.items():
        mean, worst = summary(values)
        over = sum(1 for value in values if value > budgets[phase])
        verdict = "meets" if worst <= budgets[phase] else f"misses by {worst - budgets[phase]}"
        print(f"{phase:<8}{budgets[phase]:>8}{mean:>10.1f}{worst:>9}{over:>7}  {verdict}")
    print(f"FIGURE window_cycles {max(phases['window'])}")
    within = sum(1 for value in phases["window"] if value <= WINDOW_BUDGET)
    print(f"windows within {WINDOW_BUDGET} cycles: {within} of {len(windows)} ({100 * within / len(windows):.1f}%)")
    dominant = Counter(max(("load", "grow", "peel", "drain"), key=lambda phase: phases[phase][number])
                       for number, value in enumerate(phases["window"]) if value > WINDOW_BUDGET)
    print(f"longest phase of the windows over {WINDOW_BUDGET}: " + (", ".join(
        f"{phase} {count}" for phase, count in dominant.most_common()) or "none"))
    mean, worst = summary(floors)
    print(f"grow scan floor: mean {mean:.1f}, worst {worst}")
    print()
    print(f"{'peel step':<22}{'mean':>9}{'worst':>8}")
    for step, values in peel_steps.items():
        mean, worst = summary(values)
        print(f"{step:<22}{mean:>9.1f}{worst:>8}")
    print()
    print(f"{'grow round':<12}{'windows':>8}{'mean':>9}{'worst':>8}")
    for number in sorted(per_round):
        mean, worst = summary(per_round[number])
        print(f"{number:<12}{len(per_round[number]):>8}{mean:>9.1f}{worst:>8}")
    mean, worst = summary(closing)
    print(f"{'closing':<12}{len(closing):>8}{mean:>9.1f}{worst:>8}")
    print()
    print(f"{'rounds':<8}{'windows':>8}")
    for number in sorted(rounds):
        print(f"{number:<8}{rounds[number]:>8}")
    print(f"exits: resolved {exits[RESOLVED]}, stuck {exits[STUCK]}, round limit {exits[ROUND_LIMIT]}")
    if arguments.check:
        print(f"correction property: {len(windows) - failures} windows hold, {failures} fail")
    if arguments.growth == "frontier":
        print()
        print("frontier events per window: " + ", ".join(
            f"{name} {value / len(windows):.1f}" for name, value in sorted(frontier.items())))
        print(f"awake words in the busiest bank and round: mean {statistics.fmean(awake_words):.1f}, "
              f"most {max(awake_words)}")
        print(f"sleeper table entries in the fullest bank: mean {statistics.fmean(sleeper_entries):.1f}, "
              f"most {max(sleeper_entries)}")
    if arguments.compare:
        print()
        print(f"against half-edge growth: {differ['vertices']} windows differ in cluster vertices, "
              f"{differ['roots']} in which decoder roots share a cluster, "
              f"{differ['corrections']} in the corrections of the reference order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
