# Fine clock gates and the load condition of each group

# Each condition is the select of the group's hold multiplexer in release 1.2's RTL (commit 73ba4ae),
# written over signals that the gated RTL still has. In a condition, {unit} stands for the unit instance
# in the bench, {copy} for the prefix of that unit's hold copies below, and the other fields for the
# indices of the row. A gate must pulse at an edge of its unit's clock exactly when the condition or the
# unit's reset is asserted in that cycle.

from dataclasses import dataclass, field
from itertools import product

ENGINES = ("u_first_pass", "u_second_pass")

# Clock gates that are not fine gates: the unit gates and the SRAM pin gates
COARSE_GATES = (
    "u_gate_first_pass",
    "u_gate_second_pass",
    "u_gate_wavelet",
    "u_gate_4x4",
    *(f"u_transpose.u_bank{bank}.u_{port}_gate" for bank in range(4) for port in ("write", "read")),
)


@dataclass
class Copy:
    unit: str
    name: str
    reset_value: str
    next_value: str
    indices: dict = field(default_factory=dict)


@dataclass
class Gate:
    unit: str
    path: str
    load: str
    indices: dict = field(default_factory=dict)


def expand(indices):
    names = list(indices)
    for values in product(*(indices[name] for name in names)):
        yield dict(zip(names, values))


# Hold copies
# Release 1.2 formed several hold selects a cycle ahead into registers of their own, and the gated RTL
# drops most of them. Each copy below is such a register rebuilt from its release 1.2 next-state
# equation, clocked by the unit's clock and set to its reset value while the unit's reset is asserted.
COPIES = []

for engine in ENGINES:
    COPIES += [
        # Lane accumulators hold on product_hold
        Copy(engine, "product_hold", "1'b1",
             "!({unit}.coefficient_valid && {unit}.g_lane[{lane}].u_lane.active)", {"lane": range(16)}),

        # Held 16-point odd inputs
        Copy(engine, "quarter_keep", "1'b1", "!{unit}.quarter_load_next"),

        # Held odd sums, by capture set
        Copy(engine, "capture_keep", "1'b1", "!({unit}.set_final_next[{set}] && !{unit}.set_full_next[{set}])",
             {"set": range(3)}),

        # Even bank and its line details
        Copy(engine, "take_keep", "1'b1", "!{unit}.staged_take_next"),

        # Back half of the result
        Copy(engine, "back_keep", "1'b1", "!({unit}.total_valid_next && {unit}.total_half_next)"),

        # Butterfly sample selects, one-hot with load
        Copy(engine, "stay", "1'b1", "!{unit}.u_butterfly.advance_next && !{unit}.u_butterfly.load_next"),
        Copy(engine, "turn", "1'b0", "{unit}.u_butterfly.advance_next && !{unit}.u_butterfly.load_next"),

        # Butterfly staging, written two edges after the phase that makes the entry
        # Braces are doubled where the condition holds a concatenation.
        Copy(engine, "keep_entry", "1'b1",
             "!({unit}.u_butterfly.advance_next && {{{unit}.u_butterfly.phase_next[1],"
             " {unit}.u_butterfly.phase_next[1] ^ {unit}.u_butterfly.phase_next[0]}} == 2'd{entry})",
             {"entry": range(4)}),
        Copy(engine, "keep_stage", "1'b1", "{copy}keep_entry[{entry}]", {"entry": range(4)}),
    ]

COPIES += [
    # Line selects of every quarter, registered from the column choice
    Copy("u_line_buffer", "line_keep", "1'b1", "!{unit}.load_column"),

    # Read strobe a cycle later, when the macro presents the word
    Copy("u_transpose", "macro_valid", "1'b0", "{unit}.read_issue"),
]

# Gates
GATES = [
    # Intake stream registers load with load_main and load_small of the head decode
    Gate("u_intake", "g_main_slice[{k}].u_gate_main",
         "{unit}.head_valid && !{unit}.error && {unit}.beats_left != 9'd0 && !{unit}.block_small"
         " && (!{unit}.main_valid || {unit}.main_ready)",
         {"k": range(3)}),
    Gate("u_intake", "g_small_slice[{k}].u_gate_small",
         "{unit}.head_valid && !{unit}.error && {unit}.beats_left != 9'd0 && {unit}.block_small"
         " && (!{unit}.small_valid || {unit}.small_ready) && !({unit}.block_hold && {unit}.main_in_flight != 5'd0)",
         {"k": range(3)}),

    # Line buffer corner beats
    Gate("u_line_buffer", "g_hold_entry[{entry}].g_slice[{k}].u_gate_hold",
         "{unit}.main_valid && {unit}.main_ready && {unit}.input_corner && {unit}.corner_count == 2'd{entry}",
         {"entry": range(4), "k": range(3)}),

    # Assembly segments: written by their beat, cleared while the assembly is idle
    Gate("u_line_buffer", "g_assembly_segment[{segment}].g_slice[{k}].u_gate_assembly",
         "({unit}.main_valid && {unit}.main_ready && !{unit}.input_corner && {unit}.input_segment == 3'd{segment})"
         " || !{unit}.assembly_busy",
         {"segment": range(8), "k": range(3)}),

    # Presented line
    Gate("u_line_buffer", "g_line_segment[{segment}].g_slice[{k}].u_gate_line", "!{copy}line_keep",
         {"segment": range(8), "k": range(3)}),

    # Secondary transform words: take the corner, turn or shift
    Gate("u_secondary", "g_word[{index}].u_gate_word",
         "({unit}.corner_valid && {unit}.state == 3'd0) || {unit}.state == 3'd1 || {unit}.state == 3'd2"
         " || {unit}.state == 3'd3 || {unit}.state == 3'd4",
         {"index": range(16)}),

    # Transpose presented row: group written or cleared by a lead tile
    Gate("u_transpose", "g_present_group[{group}].g_slice[{k}].u_gate_present",
         "(({unit}.lead_write || {unit}.tail_write) && {unit}.word_group == 3'd{group})"
         " || ({unit}.lead_write && 3'd{group} > {unit}.word_group)",
         {"group": range(8), "k": range(3)}),

    # Transpose read-data register, which had no hold multiplexer. It must take each read's word at the
    # edge after the read, when the macro presents it, and keep it while the word waits to be presented.
    Gate("u_transpose", "g_bank_word[{bank}].g_slice[{k}].u_gate_bank_word", "{copy}macro_valid",
         {"bank": range(4), "k": range(3)}),

    # Wavelet queue head from the tail or the input, and tail from the input
    Gate("u_wavelet", "g_queue_slice[{k}].u_gate_head", "{unit}.queue_pop || !{unit}.queue_valid[0]",
         {"k": range(2)}),
    Gate("u_wavelet", "g_queue_slice[{k}].u_gate_tail", "!{unit}.queue_valid[1]", {"k": range(2)}),

    # Wavelet upper row
    Gate("u_wavelet", "g_upper_group[{group}].g_slice[{k}].u_gate_upper", "{unit}.upper_shift",
         {"group": range(8), "k": range(2)}),

    # Wavelet output pair
    Gate("u_wavelet", "g_pair_entry[{entry}].g_slice[{k}].u_gate_pair",
         "{unit}.vertical_valid && !({unit}.pair_valid[0] && {unit}.pair_valid[1])"
         " && {unit}.pair_write_pointer == 1'b{entry}",
         {"entry": range(2), "k": range(2)}),

    # 4x4 column store
    Gate("u_transform_4x4", "g_column[{column}].g_slice[{k}].u_gate_column",
         "{unit}.first_sum_valid && {unit}.first_sum_column == 2'd{column}",
         {"column": range(4), "k": range(3)}),

    # 4x4 rows 0 to 2 load with the block and shift at each issue
    Gate("u_transform_4x4", "g_row[{row}].g_slice[{k}].u_gate_row",
         "{unit}.load_direct || {unit}.load_waiting || {unit}.issue",
         {"row": range(3), "k": range(3)}),

    # 4x4 row 3, the row mode and the kernel selects load with the block only
    Gate("u_transform_4x4", "g_last_row_slice[{k}].u_gate_last_row", "{unit}.load_direct || {unit}.load_waiting",
         {"k": range(3)}),

    # 4x4 result buffer
    Gate("u_transform_4x4", "g_result_entry[{entry}].g_slice[{k}].u_gate_result",
         "{unit}.second_sum_valid && {unit}.result_write == 2'd{entry}",
         {"entry": range(4), "k": range(2)}),

    # Output FIFO entries
    Gate("u_output", "g_fifo_entry[{entry}].g_slice[{k}].u_gate_fifo",
         "({unit}.take_main || {unit}.take_small) && {unit}.fifo_write == 4'd{entry}",
         {"entry": range(16), "k": range(2)}),
]

for engine in ENGINES:
    GATES += [
        # Lane products, which had no hold multiplexer: a product is used by the accumulator at the next
        # edge exactly when the lane's step is valid and active in this cycle. Lanes 8 to 15 also sum the
        # 16-point odd half and keep the engine clock.
        Gate(engine, "g_lane[{lane}].u_lane.g_gated.u_gate_product",
             "{unit}.coefficient_valid && {unit}.g_lane[{lane}].u_lane.active", {"lane": range(8)}),

        # Lane accumulators
        Gate(engine, "g_lane[{lane}].u_lane.g_gated.u_gate_accumulator", "!{copy}product_hold[{lane}]",
             {"lane": range(8)}),

        # Held 16-point odd inputs
        Gate(engine, "g_quarter_input[{k}].u_gate_quarter_input", "!{copy}quarter_keep", {"k": range(8)}),

        # Held 32-point odd sums: with 16 lanes, outputs 0 to 7 are capture set 0 and 8 to 15, whose lanes
        # round 1 reuses, set 1
        Gate(engine, "g_odd32[{output}].u_gate_odd32", "!{copy}capture_keep[0]", {"output": range(8)}),
        Gate(engine, "g_odd32[{output}].u_gate_odd32", "!{copy}capture_keep[1]", {"output": range(8, 16)}),

        # Held 16-point odd sums, set 2
        Gate(engine, "g_odd16[{output}].u_gate_odd16", "!{copy}capture_keep[2]", {"output": range(8)}),

        # Even bank and its line details
        Gate(engine, "g_bank_even[{part}].u_gate_bank_even", "!{copy}take_keep", {"part": range(4)}),
        Gate(engine, "g_bank_odd[{part}].u_gate_bank_odd", "!{copy}take_keep", {"part": range(4)}),
        Gate(engine, "u_gate_bank_info", "!{copy}take_keep"),

        # Butterfly samples y0 and y4 with the rounding, and their line details in the engine
        Gate(engine, "u_butterfly.u_gate_sample_zero", "!({copy}stay || {copy}turn)"),
        Gate(engine, "u_butterfly.u_gate_sample_four", "!({copy}stay || {copy}turn)"),
        Gate(engine, "u_gate_sample_info", "!({copy}stay || {copy}turn)"),

        # Butterfly pair and ring, loaded or turned
        Gate(engine, "u_butterfly.g_pair[{entry}].u_gate_pair", "!{copy}stay", {"entry": range(2)}),
        Gate(engine, "u_butterfly.g_ring[{entry}].u_gate_ring", "!{copy}stay", {"entry": range(4)}),

        # Butterfly staging
        Gate(engine, "u_butterfly.g_staged_even[{entry}].u_gate_staged_even", "!{copy}keep_stage[{entry}]",
             {"entry": range(4)}),
        Gate(engine, "u_butterfly.g_staged_odd[{entry}].u_gate_staged_odd", "!{copy}keep_stage[{entry}]",
             {"entry": range(4)}),

        # Result elements 0 and 3 load with the front half
        Gate(engine, "g_element[{element}].u_gate_element",
             "{unit}.total_valid && !{unit}.total_half && (!{unit}.result_valid || {unit}.result_ready)",
             {"element": (0, 3)}),

        # Result elements 1 and 2 and the line details load with the back half
        Gate(engine, "g_element[{element}].u_gate_element", "!{copy}back_keep", {"element": (1, 2)}),
        Gate(engine, "u_gate_result_line", "!{copy}back_keep"),
    ]
