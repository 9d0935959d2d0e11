#!/usr/bin/env python3
"""Writes demo.hex, the bad input of make throughput-demo, in the case file format.

Windows 0 and 2 are short directed windows that resolve in a few rounds. Windows 1 and 3 are drawn at the
design defect density by the reference model's generator (model/wsu_model.py, generate_window), and need
tens of grow rounds, so each takes far more than 2,500 cycles.

    python3 tests/cases/throughput_demo/make_demo.py
"""
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import wsu_model  # noqa: E402

Record = wsu_model.Record
DRAWN_SEED = 1


def slot(record):
    return ((1 << 63) | (record.vertex << 51) | (record.root << 43) | (record.parity << 42)
            | (record.boundary << 41) | (record.growth << 39))


def vertex(row, column):
    return wsu_model.vertex_at(row, column)


def windows():
    # odd singletons one apart along the cut, one on each side
    yield 'two odd singletons one apart', [Record(vertex(20, 8), 3, 1, 0, 2)], [Record(vertex(20, 9), 5, 1, 0, 2)]
    left, right = wsu_model.generate_window(DRAWN_SEED, 0)
    yield 'design density, reference model window %d:0' % DRAWN_SEED, left, right
    # an odd run of three on the left, three columns from a boundary singleton on the right
    yield ('odd run three columns from a boundary singleton',
           [Record(vertex(40, 27 + k), 9, 1, 0, 2) for k in range(3)], [Record(vertex(40, 33), 2, 1, 1, 2)])
    left, right = wsu_model.generate_window(DRAWN_SEED, 1)
    yield 'design density, reference model window %d:1' % DRAWN_SEED, left, right


def main():
    lines = ['// Bad input of make throughput-demo: windows 1 and 3 take far more than 2,500 cycles.',
             '// Written by python3 tests/cases/throughput_demo/make_demo.py.']
    words = []
    for index, (what, left, right) in enumerate(windows()):
        lines.append('// window %d: %s, %d left and %d right records' % (index, what, len(left), len(right)))
        words.append((index << 32) | (len(left) << 16) | len(right))
        words += [slot(record) for record in left + right]
    lines.append('%016x' % (index + 1))
    lines += ['%016x' % word for word in words]
    with open(os.path.join(HERE, 'demo.hex'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
