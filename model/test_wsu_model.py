import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wsu_model as model
from wsu_model import (EDGE_E, EDGE_L, EDGE_N, EDGE_R, RESOLVED, ROUND_LIMIT, STUCK, Record, Window,
                       check_corrections, vertex_at)


def record(row, column, root, parity=0, boundary=0, growth=2):
    return Record(vertex_at(row, column), root, parity, boundary, growth)


def bits(window):
    return {vertex: value for vertex, value in enumerate(window.corrections) if value}


def figures(window):
    return {name: value for name, value in window.figures.items() if name != "cycles"}


# HAND-WORKED WINDOWS

def test_empty_window():
    window = Window([], []).run()
    assert window.exit == RESOLVED
    assert figures(window) == dict(records=0, ignored=0, rounds=0, clusters=0, odd=0, boundary=0,
                                   links=0, residual=0)
    assert window.beats() == [0] * 128


def test_one_beat_of_one_new_root():
    left = [record(10, column, 7) for column in range(8, 12)]
    window = Window(left, []).run()
    assert figures(window) == dict(records=4, ignored=0, rounds=0, clusters=1, odd=0, boundary=0,
                                   links=3, residual=0)
    assert all(window.member[model.LEFT][vertex_at(10, column)] for column in range(8, 12))
    assert not bits(window)


def test_ignored_record_has_no_effect():
    window = Window([record(5, 5, 0, parity=1, growth=1)], []).run()
    assert figures(window)["ignored"] == 1
    assert figures(window)["records"] == 0
    assert figures(window)["clusters"] == 0
    assert not any(window.written)


def test_both_sides_on_one_vertex_keep_both_charges():
    vertex = vertex_at(30, 40)
    window = Window([record(30, 40, 0, parity=1)], [record(30, 40, 3, parity=1)]).run()
    assert figures(window) == dict(records=2, ignored=0, rounds=0, clusters=1, odd=0, boundary=0,
                                   links=0, residual=0)
    assert bits(window) == {vertex: (1 << EDGE_L) | (1 << EDGE_R)}


def test_odd_neighbours_fuse_in_one_round():
    left = [record(20, 8, 0, parity=1), record(20, 9, 1, parity=1)]
    window = Window(left, []).run()
    assert window.exit == RESOLVED
    assert figures(window) == dict(records=2, ignored=0, rounds=1, clusters=1, odd=0, boundary=0,
                                   links=1, residual=0)
    assert bits(window) == {vertex_at(20, 8): (1 << EDGE_L) | (1 << EDGE_E),
                            vertex_at(20, 9): 1 << EDGE_L}


def test_odd_singletons_three_apart_need_three_rounds():
    left = [record(20, 8, 0, parity=1), record(20, 11, 1, parity=1)]
    window = Window(left, []).run()
    assert window.exit == RESOLVED
    assert figures(window) == dict(records=2, ignored=0, rounds=3, clusters=1, odd=0, boundary=0,
                                   links=9, residual=0)
    assert bits(window) == {vertex_at(20, 8): (1 << EDGE_L) | (1 << EDGE_E),
                            vertex_at(20, 9): 1 << EDGE_E,
                            vertex_at(20, 10): 1 << EDGE_E,
                            vertex_at(20, 11): 1 << EDGE_L}


def test_odd_cluster_grows_alone_into_a_boundary_cluster():
    left = [record(20, 8, 0, parity=1)]
    right = [record(20, 10, 0, boundary=1)]
    window = Window(left, right).run()
    assert window.exit == RESOLVED
    assert figures(window)["rounds"] == 4
    assert figures(window)["clusters"] == 1
    assert figures(window)["boundary"] == 1
    assert figures(window)["odd"] == 0
    assert bits(window) == {vertex_at(20, 8): (1 << EDGE_L) | (1 << EDGE_E),
                            vertex_at(20, 9): 1 << EDGE_E,
                            vertex_at(20, 10): 1 << EDGE_R}
    assert check_corrections(window) == []


def test_round_limit():
    left = [record(20, 8, 0, parity=1), record(20, 11, 1, parity=1)]
    window = Window(left, [], max_rounds=2).run()
    assert window.exit == ROUND_LIMIT
    assert figures(window)["rounds"] == 2
    assert figures(window)["clusters"] == 2
    assert figures(window)["odd"] == 2


def test_lone_odd_cluster_ends_stuck_over_the_whole_seam():
    window = Window([record(32, 32, 0, parity=1)], [], max_rounds=255, timed=False).run()
    assert window.exit == STUCK
    assert figures(window)["rounds"] == 129
    assert figures(window)["links"] == model.VERTICES - 1
    assert figures(window)["odd"] == 1


# CORRECTION PROPERTY AND ORDER

def test_model_peel_holds_the_correction_property():
    for index in range(3):
        left, right = model.generate_window(7, index)
        window = Window(left, right, timed=False).run()
        assert window.exit == RESOLVED
        assert window.figures["residual"] == 0
        assert check_corrections(window) == []


def test_checker_rejects_a_wrong_bitmap():
    left = [record(20, 8, 0, parity=1), record(20, 11, 1, parity=1)]
    window = Window(left, []).run()
    beats = window.beats()
    assert check_corrections(window, beats) == []

    vertex = vertex_at(20, 9)
    missing = list(beats)
    missing[vertex // 32] ^= 1 << (4 * (vertex % 32) + EDGE_E)
    assert check_corrections(window, missing)

    outside = list(beats)
    stray = vertex_at(50, 50)
    outside[stray // 32] ^= 1 << (4 * (stray % 32) + EDGE_N)
    assert check_corrections(window, outside)


def test_figures_do_not_depend_on_union_order():
    left, right = model.generate_window(3, 0)
    reference = Window(left, right, timed=False).run()
    for seed in (1, 2, 3):
        shuffled = Window(left, right, union_seed=seed, timed=False).run()
        assert figures(shuffled) == figures(reference)
        assert shuffled.exit == reference.exit
        assert shuffled.full_edges == reference.full_edges
        assert check_corrections(shuffled) == []
