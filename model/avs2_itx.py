# AVS2 inverse transform reference model

from dataclasses import dataclass

import numpy as np


KIND_CONFIG = 0x1
KIND_HEADER = 0x2

DIRECTION_NONE = 0
DIRECTION_VERTICAL = 1
DIRECTION_HORIZONTAL = 2
DIRECTION_BOTH = 3

CLEAR_ERROR = 1 << 59

# First window edge, counted from edge e, at which a beat is tested as a recovery packet
RECOVERY_TEST_OFFSET = 2


@dataclass(frozen=True)
class Shape:
    code: int
    name: str
    width: int
    height: int
    low_band: bool

    @property
    def coefficient_width(self):
        return self.width // 2 if self.low_band else self.width

    @property
    def coefficient_height(self):
        return self.height // 2 if self.low_band else self.height

    @property
    def coefficient_beats(self):
        return self.coefficient_width * self.coefficient_height // 4

    @property
    def residual_beats(self):
        return self.width * self.height // 4

    @property
    def main_path(self):
        return self.code != 0


SHAPES = {
    0: Shape(0, "4x4", 4, 4, False),
    1: Shape(1, "8x8", 8, 8, False),
    2: Shape(2, "16x16", 16, 16, False),
    3: Shape(3, "32x32", 32, 32, False),
    4: Shape(4, "64x64", 64, 64, True),
    5: Shape(5, "4x16", 4, 16, False),
    6: Shape(6, "16x4", 16, 4, False),
    7: Shape(7, "8x32", 8, 32, False),
    8: Shape(8, "32x8", 32, 8, False),
    9: Shape(9, "64x16", 64, 16, True),
    10: Shape(10, "16x64", 16, 64, True),
}


# Odd rows of each DCT size, columns 0 to N/2-1
ODD_ROWS = {
    4: {
        1: [42, 17],
        3: [17, -42],
    },
    8: {
        1: [44, 38, 25, 9],
        3: [38, -9, -44, -25],
        5: [25, -44, 9, 38],
        7: [9, -25, 38, -44],
    },
    16: {
        1: [45, 43, 40, 35, 29, 21, 13, 4],
        3: [43, 29, 4, -21, -40, -45, -35, -13],
        5: [40, 4, -35, -43, -13, 29, 45, 21],
        7: [35, -21, -43, 4, 45, 13, -40, -29],
        9: [29, -40, -13, 45, -4, -43, 21, 35],
        11: [21, -45, 29, 13, -43, 35, 4, -40],
        13: [13, -35, 45, -40, 21, 4, -29, 43],
        15: [4, -13, 21, -29, 35, -40, 43, -45],
    },
    32: {
        1: [45, 45, 44, 43, 41, 39, 36, 34, 30, 27, 23, 19, 15, 11, 7, 2],
        3: [45, 41, 34, 23, 11, -2, -15, -27, -36, -43, -45, -44, -39, -30, -19, -7],
        5: [44, 34, 15, -7, -27, -41, -45, -39, -23, -2, 19, 36, 45, 43, 30, 11],
        7: [43, 23, -7, -34, -45, -36, -11, 19, 41, 44, 27, -2, -30, -45, -39, -15],
        9: [41, 11, -27, -45, -30, 7, 39, 43, 15, -23, -45, -34, 2, 36, 44, 19],
        11: [39, -2, -41, -36, 7, 43, 34, -11, -44, -30, 15, 45, 27, -19, -45, -23],
        13: [36, -15, -45, -11, 39, 34, -19, -45, -7, 41, 30, -23, -44, -2, 43, 27],
        15: [34, -27, -39, 19, 43, -11, -45, 2, 45, 7, -44, -15, 41, 23, -36, -30],
        17: [30, -36, -23, 41, 15, -44, -7, 45, -2, -45, 11, 43, -19, -39, 27, 34],
        19: [27, -43, -2, 44, -23, -30, 41, 7, -45, 19, 34, -39, -11, 45, -15, -36],
        21: [23, -45, 19, 27, -45, 15, 30, -44, 11, 34, -43, 7, 36, -41, 2, 39],
        23: [19, -44, 36, -2, -34, 45, -23, -15, 43, -39, 7, 30, -45, 27, 11, -41],
        25: [15, -39, 45, -30, 2, 27, -44, 41, -19, -11, 36, -45, 34, -7, -23, 43],
        27: [11, -30, 43, -45, 36, -19, -2, 23, -39, 45, -41, 27, -7, -15, 34, -44],
        29: [7, -19, 30, -39, 44, -45, 43, -36, 27, -15, 2, 11, -23, 34, -41, 45],
        31: [2, -7, 11, -15, 19, -23, 27, -30, 34, -36, 39, -41, 43, -44, 45, -45],
    },
}

ROW_2_OF_4 = [32, -32, -32, 32]

SECONDARY_KERNEL = np.array([
    [123, -35, -8, -3],
    [-32, -120, 30, 10],
    [14, 25, 123, -22],
    [8, 13, 19, 126],
], dtype=np.int64)

KERNEL_4X4 = np.array([
    [34, 58, 72, 81],
    [77, 69, -7, -75],
    [79, -33, -75, 58],
    [55, -84, 73, -28],
], dtype=np.int64)


def dct_matrix(size):
    matrix = np.zeros((size, size), dtype=np.int64)
    half = size // 2

    # Even rows from the next smaller size, mirrored with the sign kept
    if size == 4:
        matrix[0, :] = 32
        matrix[2, :] = ROW_2_OF_4
    else:
        smaller = dct_matrix(half)
        for k in range(half):
            for n in range(half):
                matrix[2 * k, n] = smaller[k, n]
                matrix[2 * k, size - 1 - n] = smaller[k, n]

    # Odd rows from the table, mirrored with the sign inverted
    for k, row in ODD_ROWS[size].items():
        for n in range(half):
            matrix[k, n] = row[n]
            matrix[k, size - 1 - n] = -row[n]
    return matrix


DCT = {size: dct_matrix(size) for size in (4, 8, 16, 32)}


def round_shift(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def clip(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


@dataclass
class Configuration:
    bit_depth: int = 8
    clip: int = 1
    bypass: int = 0


@dataclass
class Header:
    shape: int
    intra: int = 0
    luma: int = 0
    intra_mode: int = 0
    direction: int = DIRECTION_NONE

    @property
    def intra_luma(self):
        return self.intra == 1 and self.luma == 1


def secondary_transform(coefficients, direction):
    result = coefficients.copy()
    corner = result[:4, :4].copy()

    # Horizontal step along each row
    if direction in (DIRECTION_HORIZONTAL, DIRECTION_BOTH):
        corner = clip(round_shift(corner @ SECONDARY_KERNEL, 7), 16)

    # Vertical step down each column
    if direction in (DIRECTION_VERTICAL, DIRECTION_BOTH):
        corner = clip(round_shift(SECONDARY_KERNEL.T @ corner, 7), 16)

    result[:4, :4] = corner
    return result


def two_passes(coefficients, vertical, horizontal, shift, bits):
    first = clip(round_shift(vertical.T @ coefficients, 5), 16)
    return clip(round_shift(first @ horizontal, shift), bits)


def wavelet_synthesis(low_band):
    rows, columns = low_band.shape

    # Vertical step
    vertical = np.zeros((2 * rows + 1, columns), dtype=np.int64)
    vertical[0:2 * rows:2] = low_band >> 1
    vertical[2 * rows] = vertical[2 * rows - 2]
    for y in range(rows):
        vertical[2 * y + 1] = (vertical[2 * y] + vertical[2 * y + 2]) >> 1
    vertical = vertical[:2 * rows]

    # Horizontal step
    block = np.zeros((2 * rows, 2 * columns + 1), dtype=np.int64)
    block[:, 0:2 * columns:2] = vertical
    block[:, 2 * columns] = block[:, 2 * columns - 2]
    for x in range(columns):
        block[:, 2 * x + 1] = (block[:, 2 * x] + block[:, 2 * x + 2]) >> 1
    return block[:, :2 * columns]


def inverse_transform(header, coefficients, configuration=None):
    """Residual block (height rows of width samples) for one coefficient array."""
    configuration = configuration or Configuration()
    shape = SHAPES[header.shape]
    coefficients = np.asarray(coefficients, dtype=np.int64)
    assert coefficients.shape == (shape.coefficient_height, shape.coefficient_width)
    depth = configuration.bit_depth

    # Bypass
    if configuration.bypass:
        block = np.zeros((shape.height, shape.width), dtype=np.int64)
        block[:shape.coefficient_height, :shape.coefficient_width] = clip(coefficients, 11)
        return block

    # 4x4 path
    if shape.code == 0:
        bits = depth + 1 if configuration.clip else 11
        if header.intra_luma and header.direction != DIRECTION_NONE:
            return two_passes(coefficients, KERNEL_4X4, KERNEL_4X4, 22 - depth, bits)
        return two_passes(coefficients, DCT[4], DCT[4], 20 - depth, bits)

    # Main path
    if header.intra_luma and header.direction != DIRECTION_NONE:
        coefficients = secondary_transform(coefficients, header.direction)
    vertical = DCT[shape.coefficient_height]
    horizontal = DCT[shape.coefficient_width]
    if not shape.low_band:
        bits = depth + 1 if configuration.clip else 11
        return two_passes(coefficients, vertical, horizontal, 20 - depth, bits)
    bits = depth + 2 if configuration.clip else 12
    low_band = two_passes(coefficients, vertical, horizontal, 19 - depth, bits)
    return wavelet_synthesis(low_band)


# Port encoding

def encode_config(bit_depth=8, clip_on=1, bypass=0, clear_error=0):
    return (KIND_CONFIG << 60) | (clear_error << 59) | (bypass << 5) | (clip_on << 4) | bit_depth


def encode_header(header):
    return ((KIND_HEADER << 60) | (header.direction << 12) | (header.intra_mode << 6)
            | (header.luma << 5) | (header.intra << 4) | header.shape)


def coefficient_order(width, height):
    """(column, first row) of each coefficient beat in port order."""
    order = [(x, 0) for x in range(4)]
    for x in range(4):
        order += [(x, y) for y in range(4, height, 4)]
    for x in range(4, width):
        order += [(x, y) for y in range(0, height, 4)]
    return order


def coefficient_beats(coefficients):
    coefficients = np.asarray(coefficients, dtype=np.int64)
    height, width = coefficients.shape
    beats = []
    for x, y in coefficient_order(width, height):
        word = 0
        for lane in range(4):
            word |= (int(coefficients[y + lane, x]) & 0xFFFF) << (16 * lane)
        beats.append(word)
    return beats


def decode_coefficient_beats(beats, width, height):
    coefficients = np.zeros((height, width), dtype=np.int64)
    for word, (x, y) in zip(beats, coefficient_order(width, height)):
        for lane in range(4):
            value = (word >> (16 * lane)) & 0xFFFF
            coefficients[y + lane, x] = value - 0x10000 if value & 0x8000 else value
    return coefficients


def residual_beats(block):
    block = np.asarray(block, dtype=np.int64)
    height, width = block.shape
    beats = []
    for y in range(height):
        for x in range(0, width, 4):
            word = 0
            for lane in range(4):
                word |= (int(block[y, x + lane]) & 0x7FF) << (11 * lane)
            beats.append(word)
    return beats


def leading_beat_error(word):
    """Reason why a leading beat is illegal, or None."""
    kind = (word >> 60) & 0xF
    if kind == KIND_CONFIG:
        if word & ((1 << 60) - 1) & ~0x3F & ~CLEAR_ERROR:
            return "reserved bit set"
        if word & 0xF not in (8, 10):
            return "bit depth"
        return None
    if kind == KIND_HEADER:
        if word & ((1 << 60) - 1) & ~0x3FFF:
            return "reserved bit set"
        if word & 0xF > 10:
            return "shape"
        if (word >> 6) & 0x3F > 32:
            return "intra mode"
        intra_luma = (word >> 4) & 0x3 == 0x3
        if (word >> 12) & 0x3 and not intra_luma:
            return "direction"
        return None
    return "kind"


def is_recovery_packet(word):
    return leading_beat_error(word) is None and (word >> 60) == KIND_CONFIG and bool(word & CLEAR_ERROR)


def decode_config(word):
    return Configuration(bit_depth=word & 0xF, clip=(word >> 4) & 1, bypass=(word >> 5) & 1)


def decode_header(word):
    return Header(shape=word & 0xF, intra=(word >> 4) & 1, luma=(word >> 5) & 1,
                  intra_mode=(word >> 6) & 0x3F, direction=(word >> 12) & 0x3)


class Partition:
    """Port-level behaviour: takes coefficient-port beats, yields residual beats per block.

    Inside an error window each beat is placed by its transfer edge counted from edge e, the edge after which
    status_error is first high. The first beat after the illegal one is transferred at e when the sender offers
    it at once, because e is the first edge after the illegal beat that samples coeff_ready high.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.configuration = Configuration()
        self.error = False
        self.window_offset = -1
        self.header = None
        self.block_configuration = None
        self.pending = []

    def next_offset(self, not_before=None):
        """Edge after e of the next window beat, offered at once or held until edge e+not_before."""
        offset = self.window_offset + 1
        return offset if not_before is None else max(offset, not_before)

    def push(self, word, offset=None):
        """Take one beat. Returns the residual beats of a block that it completes, else None.

        offset places a beat of the error window at edge e+offset, and None places it at the edge after the
        window's previous beat. It is ignored outside an error window.
        """

        # Error window, where only a recovery packet at edge e+2 or later ends the discarding
        if self.error:
            offset = self.next_offset() if offset is None else offset
            assert offset > self.window_offset, "window beats must move forward in time"
            self.window_offset = offset
            if offset >= RECOVERY_TEST_OFFSET and is_recovery_packet(word):
                self.configuration = decode_config(word)
                self.error = False
            return None

        # Coefficient beat of the open block
        if self.header is not None:
            self.pending.append(word)
            shape = SHAPES[self.header.shape]
            if len(self.pending) < shape.coefficient_beats:
                return None
            coefficients = decode_coefficient_beats(
                self.pending, shape.coefficient_width, shape.coefficient_height)
            block = inverse_transform(self.header, coefficients, self.block_configuration)
            self.header = None
            self.pending = []
            return residual_beats(block)

        # Leading beat
        if leading_beat_error(word):
            self.error = True
            self.window_offset = -1
            return None
        if (word >> 60) == KIND_CONFIG:
            self.configuration = decode_config(word)
            return None
        self.header = decode_header(word)
        self.block_configuration = Configuration(**vars(self.configuration))
        return None
