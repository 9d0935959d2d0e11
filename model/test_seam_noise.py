import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import seam_noise as noise
from wsu_model import LEFT, RESOLVED, RIGHT, ROUND_LIMIT, Window, read_cases, vertex_at

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "throughput")


@pytest.fixture(scope="module")
def parameters():
    return noise.load_parameters()


@pytest.fixture(scope="module")
def stencil(parameters):
    return noise.circuit_stencil(parameters["noise"]["p"], parameters["noise"]["distance"])


# STENCIL

def test_stencil_is_the_bulk_detector(stencil):
    offsets = [offset for offset, _ in stencil]
    assert sorted(offsets) == sorted([(0, 0, 1), (1, 0, 0), (0, 1, 0), (1, 0, -1), (0, 1, -1), (1, 1, -1)])
    assert abs(noise.flag_probability(stencil) - 0.01) < 0.0005


# DECODERS

def test_crossing_fault_pairs_at_one_seam_vertex(parameters, stencil):
    lattice = noise.Lattice(stencil, 4, True)
    left, right = noise.decode(lattice, {lattice.node(10, 0, 30), lattice.node(10, 1, 30)})
    assert [(r.vertex, r.parity, r.boundary) for r in left] == [(vertex_at(30, 10), 1, 0)]
    assert vertex_at(30, 10) in [r.vertex for r in right]
    assert {r.parity for r in right} == {1}
    window = Window(left, right).run()
    assert window.exit == RESOLVED and window.figures["rounds"] == 0


def test_left_chain_reaches_the_cut(parameters, stencil):
    lattice = noise.Lattice(stencil, 4, False)
    left, right = noise.decode(lattice, {lattice.node(20, -2, 12), lattice.node(20, 0, 12)})
    assert right == []
    assert {r.root for r in left} == {0}
    assert {(r.parity, r.boundary) for r in left} == {(0, 0)}


def test_far_face_gives_the_boundary_bit(stencil):
    lattice = noise.Lattice(stencil, 1, False)
    left, right = noise.decode(lattice, {lattice.node(5, 1, 40)})
    assert right and {(r.parity, r.boundary) for r in right} == {(1, 1)}


# COMMITTED CASES

def test_cut_ends_case_resolves_at_once():
    (index, left, right), = read_cases(os.path.join(CASES, "case_cut_ends.hex"))
    assert [(r.parity, r.boundary) for r in left] == [(1, 1), (1, 1)]
    window = Window(left, right).run()
    assert window.exit == RESOLVED and window.figures["rounds"] == 0


def test_time_face_case_as_specified():
    (index, left, right), = read_cases(os.path.join(CASES, "case_time_face.hex"))
    assert [(r.vertex, r.parity, r.boundary) for r in left] == [(vertex_at(63, 30), 1, 0)]
    window = Window(left, right).run()
    assert window.exit == RESOLVED and window.figures["rounds"] == 2
    assert Window(left, right, upper_face=False).run().exit == ROUND_LIMIT


@pytest.mark.parametrize("set_name", ["ends", "far"])
def test_sets_rebuild_from_their_seeds(parameters, set_name):
    lattice = noise.lattice_of(parameters, set_name)
    committed = read_cases(os.path.join(CASES, f"{set_name}.hex"))
    assert len(committed) >= parameters["sets"][set_name]["windows"]
    for index, left, right in committed[:3]:
        _, streams = noise.window_figures(lattice, noise.seed_of(parameters, set_name, index), rounds=False)
        assert (left, right) == (streams[LEFT], streams[RIGHT])


def test_case_reader_rejects_a_short_count(tmp_path):
    words = open(os.path.join(CASES, "case_cut_ends.hex")).read().replace("0000000000000001", "0000000000000000", 1)
    path = tmp_path / "bad.hex"
    path.write_text(words)
    with pytest.raises(ValueError):
        read_cases(str(path))
