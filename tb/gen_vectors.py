#!/usr/bin/env python3
# Testbench vector generator

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import avs2_itx as itx  # noqa: E402

# Entry kinds, bits 3:0 of the operation byte
BEAT = 0
HEADER = 1
ILLEGAL = 2
COMMAND = 3
UNTESTED = 4
TESTED = 5
RECOVERY = 6

# Entry flags
LAST_BEAT = 1 << 4
MEASURED = 1 << 5
RISE_NEXT = 1 << 4
RISE_LATE = 1 << 5
GROUP_32X32 = 1 << 6
GROUP_64X64 = 2 << 6

# Bench commands, bits 63:56 of a command entry
WAIT_IDLE = 0x01
ARM_RESET = 0x02
RESET_POINT = 0x03
READY_MODE = 0x04
GAP_RATE = 0x05
LATENCY_LIMIT = 0x06
REPORT_FIGURES = 0x07
ALIGN = 0x08
READY_HOLD = 0x09
CHECK_COUNTS = 0x0A
END = 0xFF

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

# Bench array sizes
ENTRY_LIMIT = 1 << 16
EXPECTED_LIMIT = 1 << 16

COMMAND_LINE = "python3 tb/gen_vectors.py"


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.numbers = np.random.default_rng(seed)
        self.partition = itx.Partition()
        self.entries = []
        self.expected = []
        self.blocks = 0
        self.windows = 0
        self.recoveries = 0

    # Entries

    def entry(self, operation, data):
        self.entries.append((operation, data & (2 ** 64 - 1)))

    def command(self, code, argument=0):
        self.entry(COMMAND, (code << 56) | argument)

    def push(self, word, offset=None):
        beats = self.partition.push(word, offset)
        if beats is not None:
            self.expected += beats

    def config(self, bit_depth=8, clip_on=1, bypass=0):
        word = itx.encode_config(bit_depth, clip_on, bypass)
        self.entry(BEAT, word)
        self.push(word)

    def block(self, header, coefficients, group=0):
        assert not self.partition.error
        word = itx.encode_header(header)
        assert itx.leading_beat_error(word) is None
        operation = HEADER | group
        if (header.shape == 0 and header.intra_luma and header.direction
                and not self.partition.configuration.bypass):
            operation |= MEASURED
        self.entry(operation, word)
        before = len(self.expected)
        self.push(word)
        beats = itx.coefficient_beats(coefficients)
        for index, beat in enumerate(beats):
            self.entry(BEAT | (LAST_BEAT if index == len(beats) - 1 else 0), beat)
            self.push(beat)
        assert len(self.expected) - before == itx.SHAPES[header.shape].residual_beats
        self.blocks += 1

    def illegal(self, word, rise=None):
        # rise "next" asks the bench for status_error to rise after edge k+1, "late" after a later edge
        assert itx.leading_beat_error(word) is not None
        assert not self.partition.error and self.partition.header is None
        flags = {None: 0, "next": RISE_NEXT, "late": RISE_LATE}[rise]
        self.entry(ILLEGAL | flags, word)
        self.push(word)
        self.windows += 1
        assert self.partition.error

    def window(self, word, not_before=None, reset_wins=False):
        # A beat of the error window, offered at once or held until edge e+not_before
        assert self.partition.error
        if not_before is not None:
            self.command(ALIGN, not_before)
        offset = self.partition.next_offset(not_before)
        self.push(word, offset)
        if not self.partition.error:
            operation = RECOVERY
            self.recoveries += 0 if reset_wins else 1
        else:
            operation = TESTED if offset >= itx.RECOVERY_TEST_OFFSET else UNTESTED
        self.entry(operation, word)
        return operation

    def recover(self, bit_depth=8, clip_on=1, bypass=0, not_before=None, reset_wins=False):
        word = itx.encode_config(bit_depth, clip_on, bypass, clear_error=1)
        assert self.window(word, not_before, reset_wins) == RECOVERY

    def raw(self, word):
        # Any beat, classified by the model's state as the partition sees it
        if self.partition.error:
            return self.window(word)
        if self.partition.header is not None:
            before = len(self.expected)
            self.push(word)
            last = len(self.expected) > before
            self.entry(BEAT | (LAST_BEAT if last else 0), word)
            return BEAT
        if itx.leading_beat_error(word) is not None:
            self.illegal(word)
            return ILLEGAL
        if (word >> 60) == itx.KIND_CONFIG:
            self.entry(BEAT, word)
            self.push(word)
            return BEAT
        header = itx.decode_header(word)
        operation = HEADER
        if (header.shape == 0 and header.intra_luma and header.direction
                and not self.partition.configuration.bypass):
            operation |= MEASURED
        self.entry(operation, word)
        self.push(word)
        self.blocks += 1
        return HEADER

    def garbage(self, count):
        # Beats after an error, which the partition must discard
        for _ in range(count):
            choice = self.random.randrange(4)
            if choice == 0:
                word = itx.encode_header(self.random_header(self.random.randrange(11)))
            elif choice == 1:
                word = itx.encode_config(self.random.choice([8, 10]), 1, 0)
            else:
                word = self.random.getrandbits(64)
            self.window(word)

    def ready_hold(self, cycles):
        # residual_ready low for this many cycles from here, then high
        self.command(READY_HOLD, cycles)

    def arm_reset(self, delay, length, on_transfer=False):
        # The bench counts the delay from here, and drops whatever it has not sent at the reset
        self.command(ARM_RESET, (delay << 16) | (length << 8) | int(on_transfer))

    def reset_point(self):
        self.command(RESET_POINT)
        self.partition.reset()

    def idle_reset(self, length):
        self.command(WAIT_IDLE)
        self.arm_reset(0, length)
        self.reset_point()

    # Blocks

    def random_header(self, shape, intra_luma=None, direction=None):
        if intra_luma is None:
            intra_luma = self.random.random() < 0.5
        if intra_luma:
            intra, luma = 1, 1
            mode = self.random.randrange(33)
            if direction is None:
                direction = self.random.randrange(4)
        else:
            intra, luma = self.random.choice([(0, 0), (0, 1), (1, 0)])
            mode = 0
            direction = 0
        return itx.Header(shape, intra, luma, mode, direction)

    def coefficients(self, shape, pattern):
        shape = itx.SHAPES[shape]
        size = (shape.coefficient_height, shape.coefficient_width)
        numbers = self.numbers
        if pattern == "full":
            return numbers.integers(-32768, 32768, size)
        if pattern == "small":
            values = numbers.integers(-256, 257, size)
            return values * (numbers.random(size) < 0.3)
        if pattern == "moderate":
            values = numbers.integers(-2048, 2049, size)
            return values * (numbers.random(size) < 0.6)
        if pattern == "maximum":
            return np.full(size, 32767)
        if pattern == "minimum":
            return np.full(size, -32768)
        if pattern == "alternating":
            rows, columns = np.indices(size)
            return np.where((rows + columns) % 2 == 0, 32767, -32768)
        if pattern == "extreme":
            return numbers.choice([-32768, 32767], size)
        if pattern == "dc":
            values = np.zeros(size, dtype=np.int64)
            values[0, 0] = numbers.integers(-32768, 32768)
            return values
        raise ValueError(pattern)

    # Files

    def write(self, directory):
        self.command(CHECK_COUNTS, (self.windows << 16) | self.recoveries)
        self.command(END)
        assert len(self.entries) <= ENTRY_LIMIT, self.name
        assert len(self.expected) <= EXPECTED_LIMIT, self.name
        stimulus = directory / f"{self.name}_in.hex"
        with stimulus.open("w") as handle:
            handle.write(f"// generated by {COMMAND_LINE}, run {self.name}\n")
            for operation, data in self.entries:
                handle.write(f"{operation:02x}{data:016x}\n")
        expected = directory / f"{self.name}_out.hex"
        with expected.open("w") as handle:
            handle.write(f"// generated by {COMMAND_LINE}, run {self.name}\n")
            for word in self.expected:
                handle.write(f"{word:011x}\n")
        print(f"{self.name}: {self.blocks} blocks, {len(self.entries)} entries, "
              f"{len(self.expected)} residual beats, {self.windows} error windows, {self.recoveries} recoveries")


ALL_SHAPES = sorted(itx.SHAPES)
LARGE_SHAPES = {3, 4}
PATTERNS = ["full", "small", "maximum", "minimum", "alternating", "extreme"]


def run_shapes():
    run = Run("shapes", 11)
    for depth in (8, 10):
        run.config(depth, 1, 0)
        for shape in ALL_SHAPES:
            patterns = ["full", "small", "extreme"] if shape in LARGE_SHAPES else PATTERNS
            for pattern in patterns:
                header = run.random_header(shape, intra_luma=run.random.random() < 0.3, direction=0)
                run.block(header, run.coefficients(shape, pattern))
    run.command(WAIT_IDLE)
    return run


def run_secondary():
    run = Run("secondary", 12)
    for depth in (8, 10):
        run.config(depth, 1, 0)

        # Every code on 4x4, with inter and chroma blocks between
        for direction in range(4):
            for pattern in ["full", "small", "extreme", "dc"]:
                header = run.random_header(0, intra_luma=True, direction=direction)
                run.block(header, run.coefficients(0, pattern))
            run.block(run.random_header(0, intra_luma=False), run.coefficients(0, "small"))

        # Stress the 4x4 sums near their rounding points
        # An error of a few units ahead of a 12- or 14-bit shift shows in about one result of a thousand,
        # so many random blocks are needed to see a wrong carry in the 4x4 path.
        for _ in range(600):
            pattern = run.random.choice(["full", "moderate"])
            run.block(run.random_header(0, intra_luma=run.random.random() < 0.7), run.coefficients(0, pattern))

        # Each direction on every other shape
        for shape in ALL_SHAPES[1:]:
            for direction in (1, 2, 3):
                pattern = ["full", "small", "extreme"][(shape + direction) % 3]
                if shape not in LARGE_SHAPES:
                    run.block(run.random_header(shape, True, direction), run.coefficients(shape, "dc"))
                run.block(run.random_header(shape, True, direction), run.coefficients(shape, pattern))
    run.command(WAIT_IDLE)
    return run


def run_config():
    run = Run("config", 13)

    # Bypass on every shape
    run.config(8, 1, 1)
    for shape in ALL_SHAPES:
        run.block(run.random_header(shape), run.coefficients(shape, "full"))
        if shape not in LARGE_SHAPES:
            run.block(run.random_header(shape), run.coefficients(shape, "small"))

    # Clip off on every shape at both depths
    for depth in (8, 10):
        run.config(depth, 0, 0)
        for shape in ALL_SHAPES:
            patterns = ["extreme"] if shape in LARGE_SHAPES else ["extreme", "maximum", "full"]
            for pattern in patterns:
                run.block(run.random_header(shape), run.coefficients(shape, pattern))

    # A new configuration before every block, with blocks in flight
    for index in range(60):
        depth = run.random.choice([8, 10])
        clip_on = run.random.randrange(2)
        bypass = int(run.random.random() < 0.3)
        run.config(depth, clip_on, bypass)
        if index % 7 == 0:
            run.config(run.random.choice([8, 10]), run.random.randrange(2), run.random.randrange(2))
            run.config(depth, clip_on, bypass)
        shape = run.random.choice(ALL_SHAPES[:3] + ALL_SHAPES[5:9] if index % 10 else ALL_SHAPES)
        pattern = run.random.choice(["full", "small", "extreme"])
        run.block(run.random_header(shape), run.coefficients(shape, pattern))
    run.command(WAIT_IDLE)
    return run


def illegal_beats(generator):
    beats = []

    # Unknown kinds
    for kind in (0x0, 0xF, 0x3, 0x5, 0x9, 0xE):
        beats.append((kind << 60) | generator.getrandbits(60))

    # Configuration packets
    beats.append(itx.encode_config(8, 1, 0) | 1 << generator.randrange(6, 59))
    beats.append(itx.encode_config(10, 1, 0) | 1 << 58)
    for depth in (0, 9, 12, 15):
        beats.append(itx.encode_config(depth, 1, 0))

    # Headers
    header = itx.encode_header(itx.Header(2))
    beats.append(header | 1 << generator.randrange(14, 60))
    beats.append(header | 1 << 14)
    for shape in range(11, 16):
        beats.append(itx.encode_header(itx.Header(shape)))
    for mode in (33, 63):
        beats.append(itx.encode_header(itx.Header(1, 1, 1, mode, 0)))
    for intra, luma, shape in ((0, 1, 1), (1, 0, 0), (0, 0, 3)):
        beats.append(itx.encode_header(itx.Header(shape, intra, luma, 0, generator.randrange(1, 4))))
    return beats


def run_errors():
    run = Run("errors", 14)
    small_shapes = [0, 1, 2, 5, 6, 7, 8]
    for index, word in enumerate(illegal_beats(run.random)):
        run.command(READY_MODE, (READY_RANDOM if index % 2 else READY_HIGH) | (128 << 8))

        # Earlier blocks still in flight when the illegal beat arrives
        run.config(run.random.choice([8, 10]), 1, int(index % 5 == 4))
        shapes = [3 if index % 4 == 0 else run.random.choice(small_shapes),
                  run.random.choice(small_shapes), 0]
        for shape in shapes:
            run.block(run.random_header(shape), run.coefficients(shape, "full"))
        run.illegal(word)
        run.garbage(40)
        run.command(READY_MODE, READY_HIGH)
        run.idle_reset(2 + index % 3)
    run.config(10, 1, 0)
    run.block(run.random_header(1), run.coefficients(1, "full"))
    run.command(WAIT_IDLE)
    return run


def mixed_block(run, shapes, patterns):
    shape = run.random.choice(shapes)
    run.block(run.random_header(shape), run.coefficients(shape, run.random.choice(patterns)))


def run_backpressure():
    run = Run("backpressure", 15)
    small = [0, 0, 0, 1, 1, 2, 5, 6, 7, 8]
    every = small + [9, 10, 3, 4]
    settings = [(128, 64, every), (26, 0, small), (230, 128, every), (128, 200, small + [9, 10])]
    for ready_chance, gap_chance, shapes in settings:
        run.command(READY_MODE, READY_RANDOM | (ready_chance << 8))
        run.command(GAP_RATE, gap_chance << 8)
        for index in range(14):
            if index % 5 == 0:
                run.config(run.random.choice([8, 10]), run.random.randrange(2), int(index == 10))
            mixed_block(run, shapes, ["full", "small", "extreme"])

    # Small blocks against an almost stopped output
    run.command(READY_MODE, READY_RANDOM | (8 << 8))
    run.command(GAP_RATE, 0)
    for _ in range(40):
        shape = run.random.choice([0, 0, 1, 5, 6])
        run.block(run.random_header(shape, intra_luma=False), run.coefficients(shape, "small"))
    run.command(WAIT_IDLE)
    return run


def run_reset():
    run = Run("reset", 16)

    # Mid-traffic reset with the output stalled
    run.config(10, 0, 0)
    run.command(READY_MODE, READY_LOW)
    run.arm_reset(700, 3)
    for shape in (3, 1, 0, 2, 0, 8, 4):
        run.block(run.random_header(shape, True), run.coefficients(shape, "full"))
    run.reset_point()

    # Beat in the first cycle after reset, at the reset configuration
    run.command(READY_MODE, READY_HIGH)
    for shape in (0, 1, 2, 9):
        run.block(run.random_header(shape), run.coefficients(shape, "full"))
    run.block(run.random_header(0, True, 2), run.coefficients(0, "full"))
    run.command(WAIT_IDLE)

    # Reset at an edge that transfers a coefficient beat
    run.config(8, 1, 1)
    run.command(READY_MODE, READY_RANDOM | (128 << 8))
    run.arm_reset(150, 1, on_transfer=True)
    for shape in (1, 2, 3, 0, 1):
        run.block(run.random_header(shape), run.coefficients(shape, "full"))
    run.reset_point()
    run.command(READY_MODE, READY_HIGH)
    for shape in (3, 0):
        run.block(run.random_header(shape), run.coefficients(shape, "full"))
    run.command(WAIT_IDLE)

    # Reset while idle
    run.config(10, 0, 0)
    run.block(run.random_header(1), run.coefficients(1, "full"))
    run.idle_reset(5)
    for shape in (1, 0, 6):
        run.block(run.random_header(shape), run.coefficients(shape, "full"))
    run.command(WAIT_IDLE)

    # Mid-traffic reset while the output runs, then a long reset
    run.config(10, 1, 0)
    run.arm_reset(400, 12)
    for shape in (4, 2, 0):
        run.block(run.random_header(shape), run.coefficients(shape, "full"))
    run.reset_point()
    run.block(run.random_header(10), run.coefficients(10, "full"))
    run.block(run.random_header(0, True, 3), run.coefficients(0, "full"))
    run.command(WAIT_IDLE)
    return run


def run_dr1():
    run = Run("dr1", 17)
    run.config(10, 1, 0)
    for index in range(12):
        shape = 3 if index % 2 == 0 else 4
        run.block(run.random_header(shape), run.coefficients(shape, "moderate"))
    run.command(WAIT_IDLE)
    return run


def run_dr2():
    run = Run("dr2", 18)
    run.command(LATENCY_LIMIT, 18)
    sequences = [[3], [1], [4], [2, 0], [3, 0], [9, 5], [0], [7, 1]]
    for index, ahead in enumerate(sequences):
        run.config(run.random.choice([8, 10]), 1, int(index == 4))
        for shape in ahead:
            direction = 0 if shape == 0 else None
            run.block(run.random_header(shape, direction=direction), run.coefficients(shape, "moderate"))
        if index == 4:
            run.config(8, 1, 0)
        for _ in range(1 + index % 2):
            run.block(run.random_header(0, True, run.random.randrange(1, 4)), run.coefficients(0, "full"))
        run.command(WAIT_IDLE)
    return run


def run_workload():
    run = Run("workload", 19)
    run.config(10, 1, 0)

    # Back-to-back 32x32 stream
    for _ in range(10):
        run.block(run.random_header(3), run.coefficients(3, "moderate"), GROUP_32X32)
    run.command(WAIT_IDLE)

    # Back-to-back 64x64 stream
    for _ in range(8):
        run.block(run.random_header(4), run.coefficients(4, "moderate"), GROUP_64X64)
    run.command(WAIT_IDLE)

    # Intra luma 4x4 blocks with a direction behind large and small blocks
    for shape in (3, 4, 2, 1, 9, 10, 7, 8, 5, 6, 3, 0):
        run.block(run.random_header(shape), run.coefficients(shape, "moderate"))
        for _ in range(1 + shape % 2):
            run.block(run.random_header(0, True, run.random.randrange(1, 4)), run.coefficients(0, "moderate"))
    run.command(WAIT_IDLE)
    run.command(REPORT_FIGURES)
    return run


# Error recovery

# Each differs from the next three in bit depth, clip or bypass
RECOVERY_CONFIGS = [(10, 0, 0), (8, 1, 1), (10, 1, 0), (8, 0, 0), (10, 0, 1), (8, 1, 0), (10, 1, 1), (8, 0, 1)]
SMALL_SHAPES = [0, 1, 2, 5, 6, 7, 8]


def recovery_illegal_beats(generator):
    header = itx.encode_header
    beats = []

    # Unknown kinds
    beats += [0x0 << 60 | generator.getrandbits(60), 0xF << 60 | generator.getrandbits(60), 0x7 << 60,
              0x3 << 60 | itx.CLEAR_ERROR | 0x18]

    # Reserved bits, bit 59 of a header among them
    beats += [itx.encode_config(8, 1, 0) | 1 << generator.randrange(6, 59),
              itx.encode_config(10, 0, 0, clear_error=1) | 1 << 58,
              header(itx.Header(2)) | 1 << generator.randrange(14, 59),
              header(itx.Header(1)) | itx.CLEAR_ERROR]

    # Bit depths, one with clear_error set outside an error window
    beats += [itx.encode_config(9, 1, 0, clear_error=1), itx.encode_config(0, 1, 0), itx.encode_config(12, 0, 1)]

    # Shapes, intra modes and directions
    beats += [header(itx.Header(11)), header(itx.Header(15, 1, 1, 3, 1)),
              header(itx.Header(1, 1, 1, 33, 0)), header(itx.Header(0, 1, 1, 63, 2)),
              header(itx.Header(1, 0, 1, 0, 1)), header(itx.Header(0, 1, 0, 0, 3)), header(itx.Header(3, 0, 0, 0, 2))]
    return beats


def near_misses(generator):
    # Beats that look like a recovery packet and are not one
    depth = generator.choice([8, 10])
    return [
        itx.encode_config(depth, 1, 0, clear_error=1) | 1 << generator.randrange(6, 59),
        itx.encode_config(generator.choice([0, 1, 7, 9, 11, 15]), 0, 0, clear_error=1),
        (generator.choice([0x0, 0x2, 0x3, 0x9, 0xF]) << 60) | itx.CLEAR_ERROR | depth,
        itx.encode_config(depth, 0, 1),
        itx.encode_header(itx.Header(generator.choice([0, 1, 3]))) | itx.CLEAR_ERROR,
    ]


def blocks_after(run, count, patterns=("full", "extreme")):
    for _ in range(count):
        shape = run.random.choice(SMALL_SHAPES)
        run.block(run.random_header(shape), run.coefficients(shape, run.random.choice(patterns)))


def run_recovery():
    run = Run("recovery", 20)
    for index, word in enumerate(recovery_illegal_beats(run.random)):
        before = RECOVERY_CONFIGS[index % len(RECOVERY_CONFIGS)]
        after = RECOVERY_CONFIGS[(index + 3) % len(RECOVERY_CONFIGS)]
        run.config(*before)
        blocks_after(run, 2)

        # Half of the illegal beats meet an idle partition, the others blocks in flight
        if index % 2 == 0:
            run.command(WAIT_IDLE)
            run.illegal(word, rise="next")
        else:
            run.illegal(word)

        # Window styles: two untested beats then the packet, the packet at e+2, near misses, three packets
        style = index % 4
        if style == 0:
            run.garbage(2)
            run.recover(*after)
        elif style == 1:
            run.recover(*after, not_before=2)
        elif style == 2:
            run.garbage(run.random.randrange(2, 7))
            for miss in near_misses(run.random):
                run.window(miss)
            run.recover(*after)
        else:
            for _ in range(2):
                run.window(itx.encode_config(*before, clear_error=1))
            run.recover(*after)
        blocks_after(run, 3)
    run.command(WAIT_IDLE)
    return run


def run_recovery_clear():
    run = Run("recovery_clear", 21)
    run.config(8, 1, 0)
    blocks_after(run, 2)

    # clear_error with no error, while idle and between blocks in flight
    run.command(WAIT_IDLE)
    run.raw(itx.encode_config(10, 0, 1, clear_error=1))
    blocks_after(run, 3)
    for bit_depth, clip_on, bypass in RECOVERY_CONFIGS:
        run.raw(itx.encode_config(bit_depth, clip_on, bypass, clear_error=1))
        blocks_after(run, 2)

    # A clear_error packet with a bad bit depth is still illegal
    run.illegal(itx.encode_config(9, 1, 0, clear_error=1))
    run.garbage(3)
    run.recover(10, 1, 0)
    blocks_after(run, 2)

    # clear_error at edge r+1, while status_error is still high, is an ordinary packet
    run.illegal(0xF << 60)
    run.garbage(2)
    run.recover(8, 1, 1)
    run.raw(itx.encode_config(10, 0, 0, clear_error=1))
    blocks_after(run, 3)
    run.command(WAIT_IDLE)
    return run


def run_recovery_again():
    run = Run("recovery_again", 22)
    for index in range(6):
        first = RECOVERY_CONFIGS[index]
        second = RECOVERY_CONFIGS[(index + 3) % len(RECOVERY_CONFIGS)]
        run.config(*RECOVERY_CONFIGS[(index + 5) % len(RECOVERY_CONFIGS)])
        blocks_after(run, 2)
        run.illegal(run.random.choice(illegal_beats(run.random)))
        run.garbage(run.random.randrange(2, 5))
        run.recover(*first)

        # Second illegal beat at edge r+1, where status_error is still high from the first window
        run.illegal(run.random.choice(illegal_beats(run.random)))
        if index % 2:
            run.window(itx.encode_config(*first, clear_error=1))
            run.recover(*second, not_before=2)
        else:
            run.garbage(2)
            run.recover(*second)
        blocks_after(run, 2)

    # Three windows back to back with the shortest recovery each
    for bit_depth, clip_on, bypass in RECOVERY_CONFIGS[:3]:
        run.illegal(0x0)
        run.recover(bit_depth, clip_on, bypass, not_before=2)
    blocks_after(run, 3)
    run.command(WAIT_IDLE)
    return run


def run_recovery_edge():
    run = Run("recovery_edge", 23)
    run.config(10, 0, 0)
    blocks_after(run, 1)
    run.command(WAIT_IDLE)
    for index in range(4):
        untested = RECOVERY_CONFIGS[index]
        tested = RECOVERY_CONFIGS[index + 4]

        # Recovery packet at exactly e+2
        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
        run.recover(*tested, not_before=2)
        blocks_after(run, 1)
        run.command(WAIT_IDLE)

        # At e+1 it is discarded untested, and the next one at e+2 ends the window
        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
        assert run.window(itx.encode_config(*untested, clear_error=1), not_before=1) == UNTESTED
        run.recover(*tested)
        blocks_after(run, 1)
        run.command(WAIT_IDLE)

        # Packets at e, e+1 and e+2 back to back
        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
        for _ in range(2):
            run.window(itx.encode_config(*untested, clear_error=1))
        run.recover(*tested)
        blocks_after(run, 1)

        # Later edges
        run.illegal(run.random.choice(illegal_beats(run.random)))
        run.recover(*untested, not_before=3 + 4 * index)
        blocks_after(run, 1)
        run.command(WAIT_IDLE)

    # A stalled beat ahead of the illegal beat, with residual_ready low
    # The last coefficient beat of an 8x8, 16x4 or 32x8 block waits a few cycles in the intake of this design,
    # so an illegal beat right behind it has e later than k+1. The late flag fails the run if that case is lost.
    for index, shape in enumerate([1, 6, 8, 1, 6, 8]):
        untested = RECOVERY_CONFIGS[index]
        tested = RECOVERY_CONFIGS[index + 2]
        run.ready_hold(400)
        run.block(run.random_header(shape, intra_luma=False), run.coefficients(shape, "full"))
        run.illegal(run.random.choice(illegal_beats(run.random)), rise="late")
        if index % 3 == 0:
            run.window(itx.encode_config(*untested, clear_error=1), not_before=1)
            run.recover(*tested)
        elif index % 3 == 1:
            run.recover(*tested, not_before=2)
        else:
            for _ in range(2):
                run.window(itx.encode_config(*untested, clear_error=1))
            run.recover(*tested)
        blocks_after(run, 1)
        run.command(WAIT_IDLE)
    return run


# Coefficient beats {8, 0, 0, 6144} and {3, 0, 0, 8192}, a recovery packet's bits and a 32x32 header's
DR16_BEAT = 6144 << 48 | 8
HEADER_LIKE_BEAT = 8192 << 48 | 3


def run_recovery_dr16():
    run = Run("recovery_dr16", 24)
    assert itx.is_recovery_packet(DR16_BEAT) and itx.decode_header(HEADER_LIKE_BEAT).shape == 3
    for index in range(6):
        before = RECOVERY_CONFIGS[index]
        after = RECOVERY_CONFIGS[index + 1]
        run.config(*before)
        blocks_after(run, 2)
        if index % 2 == 0:
            run.command(WAIT_IDLE)

        # Both beats land at edges e and e+1 and are discarded untested
        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next" if index % 2 == 0 else None)
        assert run.window(DR16_BEAT) == UNTESTED
        assert run.window(HEADER_LIKE_BEAT) == UNTESTED
        if index < 2:
            run.recover(*after)
        else:
            run.garbage(index)
            run.recover(*after, not_before=2 + index)
        blocks_after(run, 2)

    # A sender that breaks the rule: a block's coefficient beats in the window, one with a recovery packet's bits
    for index, row_top in enumerate([8, 10, 24, 26, 40, 42, 56, 58]):
        run.config(*RECOVERY_CONFIGS[index])
        blocks_after(run, 1)
        array = run.coefficients(1, "small")
        array[4:8, 1 + index % 3] = [row_top, 0, 0, 6144]
        run.illegal(0xF << 60)
        for word in [itx.encode_header(itx.Header(1))] + itx.coefficient_beats(array):
            run.raw(word)
        assert run.partition.header is None
        if run.partition.error:
            run.recover(*RECOVERY_CONFIGS[(index + 1) % len(RECOVERY_CONFIGS)])
        blocks_after(run, 2)
    run.command(WAIT_IDLE)
    return run


def run_recovery_dr17():
    run = Run("recovery_dr17", 25)
    for index in range(4):
        before = RECOVERY_CONFIGS[index]
        after = RECOVERY_CONFIGS[index + 3]
        run.config(*before)
        blocks_after(run, 2)
        if index % 2 == 0:
            run.command(WAIT_IDLE)
        rise = "next" if index % 2 == 0 else None

        # Illegal configuration packet followed at once by a legal 8x8 header and its coefficient beats
        run.illegal(itx.encode_config(run.random.choice([0, 9, 12]), 1, 0), rise=rise)
        header = run.random_header(1)
        assert run.window(itx.encode_header(header)) == UNTESTED
        for beat in itx.coefficient_beats(run.coefficients(1, "full")):
            run.window(beat)
        run.recover(*after, not_before=2)
        blocks_after(run, 2)
        if index % 2 == 0:
            run.command(WAIT_IDLE)

        # Illegal beat followed at once by a recovery packet, which is sent again once status_error is high
        run.illegal(run.random.choice(illegal_beats(run.random)), rise=rise)
        assert run.window(itx.encode_config(*before, clear_error=1)) == UNTESTED
        if index < 2:
            run.recover(*after, not_before=2)
        else:
            assert run.window(itx.encode_config(*before, clear_error=1)) == UNTESTED
            run.recover(*after)
        blocks_after(run, 2)
    run.command(WAIT_IDLE)
    return run


def run_recovery_flight():
    run = Run("recovery_flight", 26)
    ahead = [[3, 1, 0, 2], [4, 0, 0], [2, 0, 5, 6, 0, 1], [9, 10], [3, 3], [8, 0, 7, 0]]
    for index, shapes in enumerate(ahead):
        after = RECOVERY_CONFIGS[(index + 2) % len(RECOVERY_CONFIGS)]
        run.config(*RECOVERY_CONFIGS[index])

        # Earlier blocks wait behind residual_ready low when the window opens and ends
        if index % 2 == 0:
            run.ready_hold(1500 + 300 * index)
        else:
            run.command(READY_MODE, READY_RANDOM | (24 << 8))
        for shape in shapes:
            run.block(run.random_header(shape), run.coefficients(shape, "full"))
        run.illegal(run.random.choice(illegal_beats(run.random)))
        run.garbage(run.random.randrange(0, 5))
        run.recover(*after, not_before=2)

        # Blocks after it on both paths, and an intra luma 4x4 block with a direction
        for shape in (0, 1, 0, 6):
            run.block(run.random_header(shape, intra_luma=False), run.coefficients(shape, "full"))
        run.block(run.random_header(0, True, 1 + index % 3), run.coefficients(0, "full"))
        blocks_after(run, 2)
        run.command(READY_MODE, READY_HIGH)
        run.command(WAIT_IDLE)
    return run


def run_recovery_reset():
    run = Run("recovery_reset", 27)

    # Reset in the error state with blocks in flight and residual_ready low
    run.config(10, 0, 1)
    run.command(READY_MODE, READY_LOW)
    for shape in (1, 0, 6):
        run.block(run.random_header(shape, intra_luma=False), run.coefficients(shape, "full"))
    run.illegal(0x0)
    run.arm_reset(60, 3)
    run.garbage(300)
    run.reset_point()
    run.command(READY_MODE, READY_HIGH)
    blocks_after(run, 3)
    run.command(WAIT_IDLE)

    # Reset in the error state while idle
    run.config(10, 1, 1)
    blocks_after(run, 1)
    run.illegal(itx.encode_config(9, 1, 0), rise="next")
    run.garbage(3)
    run.idle_reset(2)
    blocks_after(run, 2)
    run.command(WAIT_IDLE)

    # Reset at the recovery packet's edge, at e+2 and at a later edge
    for index, not_before in enumerate([None, 2, 6]):
        run.config(*RECOVERY_CONFIGS[index + 4])
        blocks_after(run, 1)
        run.command(WAIT_IDLE)
        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
        if not_before is None:
            run.garbage(2)
        run.arm_reset(0, 1 + index, on_transfer=True)
        run.recover(10, 0, 1, not_before=not_before, reset_wins=True)
        run.reset_point()
        blocks_after(run, 2)
        run.command(WAIT_IDLE)
    return run


def run_recovery_latency():
    run = Run("recovery_latency", 28)
    run.command(LATENCY_LIMIT, 18)

    # Back-to-back streams that start right after a recovery packet, for the rates
    for shape, group, count in ((3, GROUP_32X32, 10), (4, GROUP_64X64, 8)):
        run.config(8, 0, 1)
        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
        run.recover(10, 1, 0, not_before=2)
        for _ in range(count):
            run.block(run.random_header(shape), run.coefficients(shape, "moderate"), group)
        run.command(WAIT_IDLE)
    sequences = [[3], [1], [4], [2, 0], [9, 5], [], [7, 1], [3, 3]]
    for index, ahead in enumerate(sequences):
        run.config(run.random.choice([8, 10]), 1, int(index % 3 == 1))
        for shape in ahead:
            direction = 0 if shape == 0 else None
            run.block(run.random_header(shape, direction=direction), run.coefficients(shape, "moderate"))
        if not ahead:
            run.command(WAIT_IDLE)

        # The 4x4 block follows the recovery packet at once, with earlier main-path blocks still draining
        run.illegal(run.random.choice(illegal_beats(run.random)))
        run.garbage(index % 4)
        run.recover(run.random.choice([8, 10]), 1, 0, not_before=2)
        for _ in range(1 + index % 2):
            run.block(run.random_header(0, True, run.random.randrange(1, 4)), run.coefficients(0, "full"))
        run.command(WAIT_IDLE)
    run.command(REPORT_FIGURES)
    return run


RUNS = [run_shapes, run_secondary, run_config, run_errors, run_backpressure, run_reset,
        run_dr1, run_dr2, run_workload, run_recovery, run_recovery_clear, run_recovery_again, run_recovery_edge,
        run_recovery_dr16, run_recovery_dr17, run_recovery_flight, run_recovery_reset, run_recovery_latency]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent / "vectors"))
    arguments = parser.parse_args()
    directory = pathlib.Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    for build in RUNS:
        build().write(directory)
    total = sum(path.stat().st_size for path in directory.glob("*.hex"))
    print(f"total {total / 1e6:.2f} MB in {directory}")


if __name__ == "__main__":
    main()
