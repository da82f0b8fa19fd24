# Reference model self-test

import os
import pathlib
import random
import subprocess
import sys

import numpy as np
import pytest

import avs2_itx as itx



def find_cases():
    # Look upwards from the working folder too, because the ECO copy of the model sits in the build folder
    # without the hand-worked cases, and its own path may resolve through the build link.
    starts = [pathlib.Path(__file__).resolve().parent, pathlib.Path(__file__).absolute().parent,
              pathlib.Path(os.environ.get("PWD", os.getcwd()))]
    for start in starts:
        for folder in [start, *start.parents]:
            cases = sorted((folder / "tests" / "cases").glob("*.txt"))
            if cases:
                return cases
    return []


CASES = find_cases()


def expand(tokens):
    values = []
    for token in tokens:
        value, _, count = token.partition("*")
        values += [int(value)] * int(count or 1)
    return values


def read_case(path):
    fields = {"shape": 0, "intra": 0, "luma": 0, "intra_mode": 0, "direction": 0,
              "bit_depth": 8, "clip": 1, "bypass": 0}
    coefficients = []
    rows = {}
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        key, *rest = line.split()
        if key == "coefficient":
            coefficients.append(tuple(int(value) for value in rest))
        elif key == "rows":
            first, last = int(rest[0]), int(rest[1].rstrip(":"))
            for y in range(first, last + 1):
                rows[y] = expand(rest[2:])
        else:
            fields[key] = int(rest[0])

    header = itx.Header(fields["shape"], fields["intra"], fields["luma"],
                        fields["intra_mode"], fields["direction"])
    configuration = itx.Configuration(fields["bit_depth"], fields["clip"], fields["bypass"])
    shape = itx.SHAPES[header.shape]
    array = np.zeros((shape.coefficient_height, shape.coefficient_width), dtype=np.int64)
    for x, y, value in coefficients:
        array[y, x] = value
    expected = np.array([rows[y] for y in range(shape.height)], dtype=np.int64)
    assert expected.shape == (shape.height, shape.width), path.name
    return header, configuration, array, expected


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_hand_worked_case(path):
    header, configuration, coefficients, expected = read_case(path)
    print(f"case {path.stem}: shape {itx.SHAPES[header.shape].name}")
    result = itx.inverse_transform(header, coefficients, configuration)
    assert np.array_equal(result, expected)


def test_cases_present():
    assert len(CASES) >= 8


# Matrix structure

@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_matrix_rows(size):
    matrix = itx.DCT[size]
    assert (matrix[0] == 32).all()
    for k in range(size):
        for n in range(size):
            mirror = matrix[k, size - 1 - n]
            assert mirror == (matrix[k, n] if k % 2 == 0 else -matrix[k, n])


@pytest.mark.parametrize("size", [8, 16, 32])
def test_even_rows_are_smaller_matrix(size):
    matrix = itx.DCT[size]
    smaller = itx.DCT[size // 2]
    assert np.array_equal(matrix[0::2, :size // 2], smaller)


@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_rows_nearly_orthogonal(size):
    # The integer basis is orthogonal only up to rounding of its entries
    gram = itx.DCT[size] @ itx.DCT[size].T
    diagonal = np.diag(gram)
    assert (abs(diagonal - 1024 * size) <= 0.01 * 1024 * size).all()
    off_diagonal = gram - np.diag(diagonal)
    assert abs(off_diagonal).max() <= 0.02 * 1024 * size


# Port encoding

def test_coefficient_order_small_shapes():
    assert itx.coefficient_order(4, 4) == [(0, 0), (1, 0), (2, 0), (3, 0)]
    assert itx.coefficient_order(16, 4)[4:6] == [(4, 0), (5, 0)]
    assert itx.coefficient_order(4, 16)[4:7] == [(0, 4), (0, 8), (0, 12)]
    assert itx.coefficient_order(8, 8)[4:10] == [(0, 4), (1, 4), (2, 4), (3, 4), (4, 0), (4, 4)]


@pytest.mark.parametrize("code", sorted(itx.SHAPES))
def test_beats_round_trip(code):
    shape = itx.SHAPES[code]
    generator = np.random.default_rng(code)
    array = generator.integers(-32768, 32768, (shape.coefficient_height, shape.coefficient_width))
    beats = itx.coefficient_beats(array)
    assert len(beats) == shape.coefficient_beats
    assert np.array_equal(itx.decode_coefficient_beats(beats, shape.coefficient_width,
                                                       shape.coefficient_height), array)
    block = itx.inverse_transform(itx.Header(code), array)
    assert block.shape == (shape.height, shape.width)
    assert len(itx.residual_beats(block)) == shape.residual_beats


def test_beat_lanes():
    array = np.zeros((4, 4), dtype=np.int64)
    array[:, 0] = [1, 2, 3, -1]
    assert itx.coefficient_beats(array)[0] == 0xFFFF_0003_0002_0001
    block = np.zeros((4, 4), dtype=np.int64)
    block[0] = [1, -1, 2, -1024]
    assert itx.residual_beats(block)[0] == (0x400 << 33) | (2 << 22) | (0x7FF << 11) | 1


def test_leading_beats():
    assert itx.encode_config(8, 1, 0) == 0x1000_0000_0000_0018
    assert itx.leading_beat_error(itx.encode_config(10, 0, 1)) is None
    assert itx.leading_beat_error(itx.encode_config(9, 1, 0)) == "bit depth"
    assert itx.leading_beat_error(itx.encode_config(8, 1, 0) | 1 << 6) == "reserved bit set"
    assert itx.leading_beat_error(itx.encode_config(8, 1, 0) | 1 << 58) == "reserved bit set"
    assert itx.leading_beat_error(itx.encode_config(10, 0, 1, clear_error=1)) is None
    assert itx.leading_beat_error(itx.encode_config(9, 1, 0, clear_error=1)) == "bit depth"
    assert itx.encode_config(8, 0, 0, clear_error=1) == 0x1800_0000_0000_0008
    assert itx.leading_beat_error(itx.encode_header(itx.Header(11))) == "shape"
    assert itx.leading_beat_error(itx.encode_header(itx.Header(3, 1, 1, 33))) == "intra mode"
    assert itx.leading_beat_error(itx.encode_header(itx.Header(0, 1, 0, 0, 1))) == "direction"
    assert itx.leading_beat_error(itx.encode_header(itx.Header(0, 1, 1, 32, 3))) is None
    assert itx.leading_beat_error(itx.encode_header(itx.Header(1)) | 1 << 14) == "reserved bit set"
    for kind in [0x0, 0x3, 0x7, 0xF]:
        assert itx.leading_beat_error(kind << 60) == "kind"


# Arithmetic limits

@pytest.mark.parametrize("code", sorted(itx.SHAPES))
@pytest.mark.parametrize("depth", [8, 10])
@pytest.mark.parametrize("clip_on", [0, 1])
def test_output_fits_port(code, depth, clip_on):
    shape = itx.SHAPES[code]
    generator = np.random.default_rng(100 * code + depth + clip_on)
    configuration = itx.Configuration(depth, clip_on, 0)
    for trial in range(4):
        array = generator.choice([-32768, 32767], (shape.coefficient_height, shape.coefficient_width))
        for direction in range(4):
            block = itx.inverse_transform(itx.Header(code, 1, 1, 0, direction), array, configuration)
            limit = (1 << depth) if clip_on else 1024
            assert -limit <= block.min() and block.max() <= limit - 1


def test_secondary_only_touches_corner():
    array = np.arange(64, dtype=np.int64).reshape(8, 8) * 37 - 1000
    result = itx.secondary_transform(array, itx.DIRECTION_BOTH)
    assert np.array_equal(result[4:, :], array[4:, :])
    assert np.array_equal(result[:, 4:], array[:, 4:])
    assert not np.array_equal(result[:4, :4], array[:4, :4])


def test_secondary_order_is_horizontal_first():
    corner = np.array([[3000, -2000, 100, 5], [700, 20, -900, 4],
                       [0, 1, 2, 3], [-32768, 32767, 0, 9]], dtype=np.int64)
    array = np.zeros((8, 8), dtype=np.int64)
    array[:4, :4] = corner
    horizontal = itx.secondary_transform(array, itx.DIRECTION_HORIZONTAL)
    both = itx.secondary_transform(array, itx.DIRECTION_BOTH)
    assert np.array_equal(both, itx.secondary_transform(horizontal, itx.DIRECTION_VERTICAL))


def test_partition_stream():
    partition = itx.Partition()
    random.seed(5)
    array = np.array([[random.randint(-500, 500) for _ in range(8)] for _ in range(8)])
    header = itx.Header(1, 1, 1, 4, itx.DIRECTION_BOTH)

    # Configuration applies from the next header
    assert partition.push(itx.encode_config(10, 0, 0)) is None
    assert partition.push(itx.encode_header(header)) is None
    partition.reset()
    assert partition.configuration == itx.Configuration()

    partition.push(itx.encode_config(10, 0, 0))
    partition.push(itx.encode_header(header))
    beats = itx.coefficient_beats(array)
    outputs = [partition.push(beat) for beat in beats]
    assert outputs[:-1] == [None] * (len(beats) - 1)
    expected = itx.residual_beats(itx.inverse_transform(header, array, itx.Configuration(10, 0, 0)))
    assert outputs[-1] == expected

    # Error discards everything after it
    partition.push(0xF << 60)
    assert partition.error
    partition.push(itx.encode_header(itx.Header(0)))
    assert all(partition.push(beat) is None for beat in itx.coefficient_beats(np.ones((4, 4))))


# Error window and recovery

def block_words(header, array):
    return [itx.encode_header(header)] + itx.coefficient_beats(array)


def run_words(partition, words):
    outputs = []
    for word in words:
        beats = partition.push(word)
        if beats is not None:
            outputs += beats
    return outputs


def test_clear_error_without_error_is_configuration():
    partition = itx.Partition()
    partition.push(itx.encode_config(10, 0, 1, clear_error=1))
    assert not partition.error
    assert partition.configuration == itx.Configuration(10, 0, 1)


@pytest.mark.parametrize("illegal", [
    0x0 << 60, 0xF << 60 | 0x123, itx.encode_config(8, 1, 0) | 1 << 30, itx.encode_config(12, 1, 0),
    itx.encode_header(itx.Header(12)), itx.encode_header(itx.Header(2, 1, 1, 40)),
    itx.encode_header(itx.Header(1, 0, 1, 0, 2)), itx.encode_header(itx.Header(1)) | 1 << 40])
def test_recovery_applies_configuration(illegal):
    partition = itx.Partition()
    generator = np.random.default_rng(7)
    array = generator.integers(-32768, 32768, (8, 8))
    header = itx.Header(1)
    partition.push(itx.encode_config(8, 1, 0))
    before = run_words(partition, block_words(header, array))
    partition.push(illegal)
    assert partition.error

    # Two beats at edges e and e+1 are untested, the third is the recovery packet
    recovery = itx.encode_config(10, 0, 1, clear_error=1)
    for _ in range(2):
        assert partition.push(recovery) is None
        assert partition.error
    assert partition.push(recovery) is None
    assert not partition.error
    after = run_words(partition, block_words(header, array))
    assert after == itx.residual_beats(itx.inverse_transform(header, array, itx.Configuration(10, 0, 1)))
    assert after != before


def test_recovery_test_starts_at_second_edge():
    recovery = itx.encode_config(8, 1, 0, clear_error=1)
    for offset, recovered in [(0, False), (1, False), (2, True), (9, True)]:
        partition = itx.Partition()
        partition.push(0xF << 60)
        partition.push(recovery, offset)
        assert partition.error != recovered

    # Illegal beat followed at once by a header and by a recovery packet
    partition = itx.Partition()
    partition.push(itx.encode_config(9, 1, 0))
    partition.push(itx.encode_header(itx.Header(1)))
    partition.push(recovery)
    assert partition.error and partition.window_offset == 1
    assert partition.next_offset() == 2
    assert partition.next_offset(5) == 5
    partition.push(recovery, partition.next_offset(2))
    assert not partition.error
    with pytest.raises(AssertionError):
        partition.error = True
        partition.push(recovery, 1)


def test_recovery_needs_legal_packet():
    partition = itx.Partition()
    partition.push(0x3 << 60)
    words = [itx.encode_config(9, 1, 0, clear_error=1), itx.encode_config(8, 1, 0, clear_error=1) | 1 << 7,
             itx.encode_config(8, 1, 0), 0x9 << 60 | itx.CLEAR_ERROR | 8,
             itx.encode_header(itx.Header(1)) | itx.CLEAR_ERROR]
    for word in words:
        partition.push(word, partition.next_offset(2))
        assert partition.error
    assert not itx.is_recovery_packet(itx.encode_config(8, 1, 0))
    assert itx.is_recovery_packet(itx.encode_config(10, 1, 1, clear_error=1))


def test_coefficient_beat_taken_as_recovery():
    # A sender that breaks the rule sends a block's coefficient beats into the window
    for row_top in (8, 10, 24, 26, 40, 42, 56, 58):
        array = np.zeros((4, 4), dtype=np.int64)
        array[:, 2] = [row_top, 0, 0, 6144]
        beats = itx.coefficient_beats(array)
        assert itx.is_recovery_packet(beats[2])
        partition = itx.Partition()
        partition.push(0x0)
        partition.push(itx.encode_header(itx.Header(0)))
        partition.push(beats[0])
        partition.push(beats[1])
        assert partition.error
        partition.push(beats[2])
        assert not partition.error
        assert partition.configuration == itx.decode_config(beats[2])

        # The next coefficient beat is read as a leading beat, here of kind 0
        partition.push(beats[3])
        assert partition.error
    array[:, 2] = [12, 0, 0, 6144]
    assert not itx.is_recovery_packet(itx.coefficient_beats(array)[2])


def test_reset_ends_error_state():
    partition = itx.Partition()
    partition.push(itx.encode_config(10, 0, 1))
    partition.push(0xF << 60)
    partition.reset()
    assert not partition.error
    assert partition.configuration == itx.Configuration()
    array = np.full((4, 4), 300)
    header = itx.Header(0)
    assert run_words(partition, block_words(header, array)) == itx.residual_beats(
        itx.inverse_transform(header, array))


# Committed bench vectors

def test_bench_vectors_current(tmp_path):
    root = pathlib.Path(__file__).resolve().parent.parent
    for generator in ("gen_vectors.py", "gen_stall_vectors.py"):
        subprocess.run([sys.executable, str(root / "tb" / generator), "--out", str(tmp_path)],
                       check=True, capture_output=True)
    committed = sorted((root / "tb" / "vectors").glob("*.hex"))
    assert [path.name for path in committed] == sorted(path.name for path in tmp_path.glob("*.hex"))
    for path in committed:
        assert path.read_bytes() == (tmp_path / path.name).read_bytes(), path.name
