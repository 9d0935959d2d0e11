import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wsu_model as model
import pytest

from wsu_model import (EDGE_E, EDGE_L, EDGE_N, EDGE_R, FACE, FOREST, MAX_ROUNDS, RESOLVED, ROUND_LIMIT, STUCK,
                       Record, Window, check_corrections, vertex_at)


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


def test_lone_odd_cluster_ends_stuck_over_the_whole_seam_with_faces_closed():
    window = Window([record(32, 32, 0, parity=1)], [], max_rounds=255, timed=False,
                    lower_face=False, upper_face=False).run()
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


# TIME FACES

def flip(beats, vertex, edge):
    flipped = list(beats)
    flipped[vertex // 32] ^= 1 << (4 * (vertex % 32) + edge)
    return flipped


def test_default_round_limit():
    assert MAX_ROUNDS == 96
    assert Window([], []).max_rounds == 96


@pytest.mark.parametrize("row, face_bit", [(63, (vertex_at(63, 5), EDGE_N)), (0, (vertex_at(5, 63), EDGE_E))])
def test_lone_root_at_an_open_face_needs_two_rounds(row, face_bit):
    vertex = vertex_at(row, 5)
    window = Window([record(row, 5, 0, parity=1)], []).run()
    assert window.exit == RESOLVED
    assert figures(window) == dict(records=1, ignored=0, rounds=2, clusters=1, odd=0, boundary=1,
                                   links=3, residual=0)
    assert (vertex, FACE) in window.full_edges
    assert window.boundary[window.root_of(vertex)]
    owner, edge = face_bit
    expected = {vertex: 1 << EDGE_L}
    expected[owner] = expected.get(owner, 0) | 1 << edge
    assert bits(window) == expected
    assert check_corrections(window) == []
    assert check_corrections(window, window.beats()) == []


def test_face_edge_takes_two_rounds_of_growth():
    window = Window([record(63, 5, 0, parity=1)], [], timed=False)
    window.load()
    vertex = vertex_at(63, 5)
    window.query_pass()
    window.grow_pass()
    window.union_pass()
    assert window.north[vertex] == 1 and not window.boundary[vertex]
    window.query_pass()
    window.grow_pass()
    assert window.north_pending[vertex]
    window.union_pass()
    assert window.north[vertex] == FOREST and window.boundary[vertex]
    assert window.query_pass()[0] == 0


@pytest.mark.parametrize("row, faces", [(63, dict(upper_face=False)), (0, dict(lower_face=False))])
def test_lone_root_at_a_closed_face_runs_to_the_round_limit(row, faces):
    window = Window([record(row, 5, 0, parity=1)], [], timed=False, **faces).run()
    assert window.exit == ROUND_LIMIT
    assert figures(window)["rounds"] == MAX_ROUNDS
    assert figures(window)["odd"] == 1 and figures(window)["boundary"] == 0
    assert not any(edge == FACE for _, edge in window.full_edges)


def test_only_the_closed_face_is_missing():
    window = Window([record(0, 5, 0, parity=1)], [], upper_face=False).run()
    assert window.exit == RESOLVED and figures(window)["rounds"] == 2
    window = Window([record(63, 5, 0, parity=1)], [], lower_face=False).run()
    assert window.exit == RESOLVED and figures(window)["rounds"] == 2


def test_pair_at_the_upper_face_releases_one_face_edge():
    left = [record(63, 10, 0, parity=1), record(63, 12, 1, parity=1)]
    window = Window(left, []).run()
    assert window.exit == RESOLVED
    assert figures(window)["rounds"] == 2
    assert figures(window)["clusters"] == 1 and figures(window)["boundary"] == 1
    assert figures(window)["residual"] == 0
    assert {(vertex_at(63, 10), FACE), (vertex_at(63, 12), FACE)} <= window.full_edges
    # Bank 0 (column 12) is asked before bank 2 (column 10), and one release is enough.
    assert window.face_releases == [vertex_at(63, 12)]
    assert bits(window) == {vertex_at(63, 10): (1 << EDGE_L) | (1 << EDGE_E),
                            vertex_at(63, 11): 1 << EDGE_E,
                            vertex_at(63, 12): 1 << EDGE_L}
    assert check_corrections(window) == []


def test_face_and_boundary_root_in_one_tree():
    window = Window([record(62, 20, 0, parity=1)], [record(62, 22, 0, parity=1, boundary=1)]).run()
    assert window.exit == RESOLVED
    assert figures(window)["rounds"] == 4
    assert figures(window)["clusters"] == 1 and figures(window)["boundary"] == 1
    assert figures(window)["residual"] == 0
    assert (vertex_at(63, 20), FACE) in window.full_edges
    assert window.face_releases == []
    assert bits(window) == {vertex_at(62, 20): (1 << EDGE_L) | (1 << EDGE_E),
                            vertex_at(62, 21): 1 << EDGE_E,
                            vertex_at(62, 22): 1 << EDGE_R}
    assert check_corrections(window) == []


def test_cluster_reaches_the_face_by_growth():
    window = Window([record(60, 20, 0, parity=1)], []).run()
    assert window.exit == RESOLVED
    assert figures(window)["rounds"] == 8
    assert figures(window)["boundary"] == 1 and figures(window)["residual"] == 0
    assert bits(window) == {vertex_at(60, 20): (1 << EDGE_L) | (1 << EDGE_N),
                            vertex_at(61, 20): 1 << EDGE_N,
                            vertex_at(62, 20): 1 << EDGE_N,
                            vertex_at(63, 20): 1 << EDGE_N}
    assert check_corrections(window) == []


@pytest.mark.parametrize("row", [31, 32])
def test_middle_root_reaches_a_face_within_the_round_limit(row):
    window = Window([record(row, 32, 0, parity=1)], [], timed=False).run()
    assert window.exit == RESOLVED
    assert figures(window)["rounds"] == 64
    assert check_corrections(window) == []


def test_frontier_growth_reaches_the_faces_as_specified():
    left = [record(63, 10, 0, parity=1), record(63, 12, 1, parity=1), record(1, 40, 2, parity=1),
            record(60, 20, 3, parity=1)]
    reference = Window(left, []).run()
    for options in (dict(growth="frontier"), dict(growth="frontier", peel="merged")):
        window = Window(left, [], timing=model.Timing(**options)).run()
        assert window.exit == RESOLVED
        assert figures(window) == figures(reference)
        assert window.full_edges == reference.full_edges
        assert check_corrections(window) == []


def test_checker_rejects_a_flipped_face_bit():
    window = Window([record(63, 5, 0, parity=1)], [record(0, 9, 0, parity=1)]).run()
    beats = window.beats()
    assert check_corrections(window, beats) == []
    assert check_corrections(window, flip(beats, vertex_at(63, 5), EDGE_N))
    assert check_corrections(window, flip(beats, vertex_at(9, 63), EDGE_E))
    # a face bit of a vertex outside every cluster
    assert check_corrections(window, flip(beats, vertex_at(63, 40), EDGE_N))
    assert check_corrections(window, flip(beats, vertex_at(40, 63), EDGE_E))


def test_checker_rejects_face_bits_of_closed_faces():
    window = Window([record(63, 5, 0, parity=1)], [], upper_face=False, max_rounds=4).run()
    beats = window.beats()
    assert check_corrections(window, flip(beats, vertex_at(63, 5), EDGE_N))
