#!/usr/bin/env python3
# Baseline power by group, unit and register group

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

FREQUENCY_HZ = 1.0 / 0.943e-9
SUPPLY_V = 0.63
FLOP_CLOCK_PIN_FF = 0.46212
GATE_CLOCK_FJ = 1.8
FLOPS_PER_GATE = 20
DUTY_LIMIT = 0.5
MINIMUM_FLOPS = 16
PORT_GROUPS = ("u_intake.skid_data", "u_output.pair_data")

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DUTY_COLUMNS = ["unit", "group", "flops", "load_cycles", "change_cycles", "cycles", "duty", "change_duty", "enable"]
UNITS = ["u_reset", "u_intake", "u_line_buffer", "u_secondary", "u_first_pass", "u_transpose", "u_second_pass",
         "u_wavelet", "u_transform_4x4", "u_output"]
GATED_UNITS = {"u_first_pass": "u_gate_first_pass", "u_second_pass": "u_gate_second_pass",
               "u_wavelet": "u_gate_wavelet", "u_transform_4x4": "u_gate_4x4"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
DATA_SINK_PINS = {"D", "ENA", "wen_in", "ren_in", "raddr_in", "waddr_in", "wdata_in", "wmask_in"}


def fail(message):
    print(f"power-tables: FAIL: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def engine_rules(engine):
    """Netlist flop names of a pass engine, by register group."""
    e = re.escape(engine)
    butterfly = f"{engine}.u_butterfly"
    lane = f"{engine}.g_lane[*].u_lane"
    return [
        (rf"^{e}\.(open_desc|open_first|open_last|open_info|open_size|pending_size32|sample_size_hot)\b",
         f"{engine}.{{open_size, open_desc, open_first, open_last, pending_size32, sample_size_hot}}"),
        (rf"^{e}\.quarter_input\[", f"{engine}.quarter_input"),
        (rf"^{e}\.odd32\[[0-7]\]", f"{engine}.odd32[0:7]"),
        (rf"^{e}\.odd32\[([89]|1[0-5])\]", f"{engine}.odd32[8:15]"),
        (rf"^{e}\.odd16\[", f"{engine}.odd16"),
        (rf"^{e}\.(bank_even|bank_odd|bank_info)\[", f"{engine}.{{bank_even, bank_odd, bank_info}}"),
        (rf"^{e}\.(odd32_hot|odd16_hot|part_hot|read_reversed|odd_negate|odd16_negate|odd32_negate)\b",
         f"{engine}.{{odd32_hot, odd16_hot, part_hot, read_reversed, odd_negate, odd16_negate, odd32_negate}}"),
        (rf"^{e}\.total\[", f"{engine}.total[*]"),
        (rf"^{e}\.total_(half|desc|first|last|extra_shift|width|check)\b",
         f"{engine}.{{total_half, total_desc, total_first, total_last, total_extra_shift, total_width, total_check}}"),
        (rf"^{e}\.(sample_info\b|u_butterfly\.(sample_zero|sample_four|rounding)\[)",
         f"{engine}.{{u_butterfly.sample_zero, u_butterfly.sample_four, u_butterfly.rounding, sample_info}}"),
        (rf"^{e}\.u_butterfly\.(pair|ring)\[", f"{butterfly}.{{pair, ring}}"),
        (rf"^{e}\.(staged_even|staged_odd)\[", f"{butterfly}.{{staged_even_entry[*], staged_odd_entry[*]}}"),
        (rf"^{e}\.g_lane\[\d+\]\.u_lane\.product\[", f"{lane}.product"),
        (rf"^{e}\.g_lane\[\d+\]\.u_lane\.accumulator\[", f"{lane}.accumulator"),
        (rf"^{e}\.g_lane\[", f"{lane} (remaining)"),
        (rf"^{e}\.u_butterfly\.", f"{butterfly} (remaining)"),
        (rf"^{e}\.", f"{engine} (remaining)"),
    ]


# Flops are named after the net they drive, so a unit's output register carries the top-level net's name.
FLOP_RULES = [
    (r"^(coeff_ready|status_idle|status_error|main_valid|small_valid)$", "u_intake (remaining)"),
    (r"^(main_data|main_desc|main_first)\b", "u_intake.{main_data, main_first, main_desc}"),
    (r"^(small_data|small_desc|small_first)\b", "u_intake.{small_data, small_first, small_desc}"),
    (r"^u_intake\.skid_data\[", "u_intake.skid_data[*]"),
    (r"^u_intake\.", "u_intake (remaining)"),
    (r"^corner_data\[", "u_line_buffer.hold[*]"),
    (r"^first_line_data\[", "u_line_buffer.line_data"),
    (r"^(corner_valid|main_ready|turned_ready|first_line_(desc|first|last|valid))\b", "u_line_buffer (remaining)"),
    (r"^u_line_buffer\.assembly\[", "u_line_buffer.assembly[*]"),
    (r"^u_line_buffer\.", "u_line_buffer (remaining)"),
    (r"^turned_data\[", "u_secondary.word"),
    (r"^u_secondary\.operand\[", "u_secondary.operand"),
    (r"^u_secondary\.", "u_secondary (remaining)"),
    (r"^first_result_data\[([0-9]|1[0-5]|4[89]|5[0-9]|6[0-3])\]", "u_first_pass.{element[0], element[3]}"),
    (r"^(first_result_data|first_result_desc|first_result_first|first_result_last)\b",
     "u_first_pass.{element[1], element[2], result_desc, result_first, result_last}"),
    (r"^(first_result_valid|first_line_ready)$", "u_first_pass (remaining)"),
    *engine_rules("u_first_pass"),
    (r"^second_line_data\[", "u_transpose.present_group[*]"),
    (r"^second_line_(desc|first|last|valid)\b", "u_transpose (remaining)"),
    (r"^u_transpose\.bank_word\[", "u_transpose.bank_word"),
    (r"^u_transpose\.", "u_transpose (remaining)"),
    (r"^second_result_data\[([0-9]|1[01]|3[6-9]|4[0-7])\]", "u_second_pass.{element[0], element[3]}"),
    (r"^(second_result_data|second_result_desc|second_result_first|second_result_last)\b",
     "u_second_pass.{element[1], element[2], result_desc, result_first, result_last}"),
    (r"^(second_result_valid|second_line_ready)$", "u_second_pass (remaining)"),
    *engine_rules("u_second_pass"),
    (r"^u_wavelet\.(queue_data\[0\]|lower_window\[|queue_(mode|narrow|short|last)\[0\])",
     "u_wavelet.{queue_data[0], queue_mode[0], queue_narrow[0], queue_short[0], queue_last[0]}"),
    (r"^u_wavelet\.(queue_data|queue_mode|queue_narrow|queue_short|queue_last)\[1\]",
     "u_wavelet.{queue_data[1], queue_mode[1], queue_narrow[1], queue_short[1], queue_last[1]}"),
    (r"^u_wavelet\.upper_group\[", "u_wavelet.upper_group"),
    (r"^u_wavelet\.(vertical_sample|output_beat|vertical_interpolate|vertical_last)\b",
     "u_wavelet.{vertical_sample, vertical_interpolate, vertical_last}"),
    (r"^u_wavelet\.(pair_data|pair_last)\[", "u_wavelet.{pair_data[*], pair_last[*]}"),
    (r"^u_wavelet\.", "u_wavelet (remaining)"),
    (r"^u_transform_4x4\.columns\[", "u_transform_4x4.columns[*]"),
    (r"^u_transform_4x4\.rows\[[0-2]\]", "u_transform_4x4.rows[0:2]"),
    (r"^u_transform_4x4\.(rows\[3\]|rows_mode|g_rows_select)",
     "u_transform_4x4.{rows[3], rows_mode, g_rows_select[*].secondary}"),
    (r"^u_transform_4x4\.(result_data|result_last)\[", "u_transform_4x4.{result_data[*], result_last[*]}"),
    (r"^(u_transform_4x4\.|transform_4x4_busy$|small_ready$)", "u_transform_4x4 (remaining)"),
    (r"^(main_block_done|residual_valid)$", "u_output (remaining)"),
    (r"^u_output\.(fifo_data|fifo_main_last)\[", "u_output.{fifo_data[*], fifo_main_last[*]}"),
    (r"^u_output\.pair_data\[", "u_output.pair_data[*]"),
    (r"^u_output\.", "u_output (remaining)"),
    (r"^u_reset\.", "u_reset (remaining)"),
]
FLOP_RULES = [(re.compile(pattern), group) for pattern, group in FLOP_RULES]


def flop_group(name):
    for pattern, group in FLOP_RULES:
        if pattern.search(name):
            return group
    return None


def entry_of(name, group):
    """Entry of a flop in a group with an enable per entry."""
    if name.startswith(("corner_data[", "second_line_data[")):
        return int(re.search(r"\[(\d+)\]", name)[1]) // 64
    if re.search(r"\.(staged_even|staged_odd)\[", name):
        return int(re.search(r"\[(\d+)\]", name)[1]) // 23
    match = re.search(r"(g_lane|skid_data|assembly|total|pair_data|pair_last|columns|result_data|result_last|fifo_data|"
                      r"fifo_main_last)\[(\d+)\]", name)
    if match is None:
        fail(f"flop {name} of {group} has no entry index")
    return int(match[2])


def unit_of_group(group):
    return group.split(".")[0].split(" ")[0]


def cell_class(instance, cell):
    """Kind of a cell that is not a flop: the unit or service that it belongs to."""
    if cell.startswith(("FILLER", "TAPCELL")) or instance.startswith(("PHY_EDGE", "TAP_")):
        return "fill and taps"
    if cell.startswith("fakeregfile"):
        return "SRAM macros"
    if re.match(r"u_transpose\.u_bank\d\.u_(read|write)_gate\.", instance):
        return "SRAM clock gates"
    if re.match(r"u_gate_\w+\.u_cell", instance):
        return "unit clock gates"
    if instance.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock tree"
    if re.match(r"hold\d", instance):
        return "hold buffers"
    if re.match(r"(load_slew|wire|rebuffer|split)\d*", instance):
        return "repair buffers"
    if re.match(r"(input|output)\d", instance):
        return "port buffers"
    if re.match(r"_\d+_$|eco1_cell_|clone\d", instance):
        return "logic"
    for unit in UNITS:
        if instance.startswith(unit + "."):
            return unit
    return None


def clock_tree_net(instance):
    for key, label in [("first_pass_clk", "first_pass_clk"), ("second_pass_clk", "second_pass_clk"),
                       ("u_gate_wavelet", "wavelet_clk"), ("transform_4x4_clk", "transform_4x4_clk"),
                       ("sram_pad", "SRAM pins"), ("core_clk", "core_clk")]:
        if key in instance:
            return label
    return "core_clk"


def read_netlist(path):
    """Instances with their pins, and the top-level output ports."""
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        width, names = declaration
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            for net in nets.strip().strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if net:
                    pins.append((pin, net))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances, outputs


def attribute_logic(instances, outputs, unit_of_flop):
    """Unit of each logic cell: the unit of the nearest register, macro or port that it feeds."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name
    owner = {}
    frontier = collections.deque()

    def claim(net, unit):
        name = driver.get(net)
        if name is None or name in owner or name in unit_of_flop:
            return
        cell = instances[name][0]
        if cell.startswith(("SDFH", "fakeregfile", "ICG")):
            return
        owner[name] = unit
        frontier.append(name)

    # Seed from the data pins of every register, macro and gate, and from the output ports
    for name, (cell, pins) in instances.items():
        if name in unit_of_flop:
            unit = unit_of_flop[name]
        elif cell.startswith("fakeregfile") or name.startswith("u_transpose."):
            unit = "u_transpose"
        elif name.startswith("u_gate_"):
            unit = {"u_gate_first_pass": "u_first_pass", "u_gate_second_pass": "u_second_pass",
                    "u_gate_wavelet": "u_wavelet", "u_gate_4x4": "u_transform_4x4"}[name.split(".")[0]]
        else:
            continue
        for pin, net in pins:
            if pin in DATA_SINK_PINS:
                claim(net, unit)
    for net in outputs:
        claim(net, "u_output")

    # Walk back through the logic, nearest register first
    while frontier:
        name = frontier.popleft()
        unit = owner[name]
        for pin, net in instances[name][1]:
            if pin not in OUTPUT_PINS:
                claim(net, unit)
    return owner


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border, ""]


def write_rst(path, figures, units, macro_adder_mw, listed, groups):
    lines = ["Power tables", "============", "", "Written by tests/duty/power_tables.py. Do not edit by hand.", ""]
    lines += simple_table(["Figure", "mW", "Share"],
                        [[f"``{name}``", f"{figures[name]:.2f}", f"{100 * figures[name] / figures['power_mw']:.1f} %"]
                         for name in FIGURES])
    rows = [[key, str(entry["cells"]), str(entry["flops"]), f"{entry['internal'] * 1e3:.3f}",
             f"{entry['switching'] * 1e3:.3f}", f"{entry['leakage'] * 1e3:.3f}", f"{entry['total'] * 1e3:.3f}"]
            for key, entry in units.items()]
    rows.append(["SRAM adder of the sign-off check", "", "", "", "", "", f"{macro_adder_mw:.3f}"])
    lines += simple_table(["Unit or class", "Cells", "Flops", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                         "Total (mW)"], rows)
    lines += simple_table(["Register group", "Flops", "Power (uW)", "Clock pins (uW)", "Duty", "Change duty",
                         "Decision", "Saving (uW)"],
                        [[f"``{entry['group']}``", str(entry["flops"]), f"{entry['total'] * 1e6:.1f}",
                          f"{entry['clock_pin'] * 1e6:.1f}", f"{entry['duty']:.3f}", f"{entry['change_duty']:.3f}",
                          entry["decision"], f"{entry['saving'] * 1e6:.1f}" if entry["saving"] else ""]
                         for entry in listed])
    lanes = [entry for entry in groups if ".g_lane[" in entry["group"]]
    lines += simple_table(["Lane register", "Flops", "Duty", "Load share", "Decision", "Saving (uW)"],
                        [[f"``{entry['group']}``", str(entry["flops"]), f"{entry['duty']:.3f}",
                          f"{entry['load_share']:.3f}", entry["decision"],
                          f"{entry['saving'] * 1e6:.1f}" if entry["saving"] else ""] for entry in lanes])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Figures of the sign-off run
    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no file {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{report_path} has no figure {', '.join(missing)}")
    power_mw = figures["power_mw"]

    # Instances, flops and duty
    instances_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    rows = read_tsv(instances_path, INSTANCE_COLUMNS)
    duty_rows = read_tsv(arguments.duty, DUTY_COLUMNS)
    duty = {row["group"]: row for row in duty_rows}
    print(f"power-tables: {len(rows)} instances from {instances_path}, {len(duty_rows)} duty rows from {arguments.duty}")
    for row in rows:
        for column in INSTANCE_COLUMNS[2:]:
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{instances_path}: {row['instance']} has {column} {row[column]!r}")
    cycles = int(duty_rows[0]["cycles"])

    # Open fraction of each unit clock, from the unit's own remaining row
    open_fraction = {unit: 1.0 for unit in UNITS}
    for unit in GATED_UNITS:
        open_fraction[unit] = int(duty[f"{unit} (remaining)"]["load_cycles"]) / cycles

    # Flops by register group
    unit_of_flop = {}
    group_flops = collections.defaultdict(list)
    summary_of = {}
    for row in rows:
        if not row["cell"].startswith("SDFH"):
            continue
        name = row["instance"].split("$")[0]
        group = flop_group(name)
        if group is None:
            fail(f"flop {row['instance']} matches no register group")
        if "[*]" in group and group.replace("[*]", "[0]") in duty:
            summary = group
            group = group.replace("[*]", f"[{entry_of(name, group)}]")
            summary_of[group] = summary
        if group not in duty:
            fail(f"flop {row['instance']} maps to {group}, which the duty table does not have")
        unit_of_flop[row["instance"]] = unit_of_group(group)
        group_flops[group].append(row)
    flop_count = sum(len(flops) for flops in group_flops.values())
    print(f"power-tables: {flop_count} flops in {len(group_flops)} register groups")

    # Clock-only internal power of each flop cell at the full rate
    # It is the least that any flop of the cell draws per clock pulse of its unit, since data adds to it.
    clock_internal = {}
    for group, flops in group_flops.items():
        fraction = open_fraction[unit_of_group(group)]
        for row in flops:
            clock_internal[row["cell"]] = min(clock_internal.get(row["cell"], math.inf), row["internal_w"] / fraction)
    pin_charge_w = FLOP_CLOCK_PIN_FF * 1e-15 * SUPPLY_V ** 2 * FREQUENCY_HZ

    # Logic and other cells by unit
    instances, outputs = read_netlist(arguments.netlist)
    netlist_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    power_flops = {row["instance"] for row in rows if row["cell"].startswith("SDFH")}
    if netlist_flops != power_flops:
        fail(f"the netlist has {len(netlist_flops)} flops and {instances_path} {len(power_flops)}, not the same set")
    owner = attribute_logic(instances, outputs, unit_of_flop)
    print(f"power-tables: {len(instances)} netlist instances, {len(owner)} logic cells attributed to units")

    units = collections.OrderedDict()
    for key in UNITS + ["logic with no register downstream", "clock tree: core_clk", "clock tree: first_pass_clk",
                        "clock tree: second_pass_clk", "clock tree: wavelet_clk", "clock tree: transform_4x4_clk",
                        "clock tree: SRAM pins", "unit clock gates", "SRAM macros", "SRAM clock gates",
                        "hold buffers", "repair buffers", "port buffers", "fill and taps"]:
        units[key] = {"cells": 0, "flops": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell.startswith("SDFH"):
            key = unit_of_flop[name]
        else:
            kind = cell_class(name, cell)
            if kind is None:
                fail(f"instance {name} ({cell}) belongs to no unit or class")
            if kind == "logic":
                key = owner.get(name, "logic with no register downstream")
            elif kind == "clock tree":
                key = f"clock tree: {clock_tree_net(name)}"
            else:
                key = kind
        entry = units[key]
        entry["cells"] += 1
        entry["flops"] += cell.startswith("SDFH")
        entry["internal"] += row["internal_w"]
        entry["switching"] += row["switching_w"]
        entry["leakage"] += row["leakage_w"]
        entry["total"] += row["total_w"]
    instance_total = sum(entry["total"] for entry in units.values())
    macro_adder_mw = power_mw - instance_total * 1e3
    print(f"power-tables: instances sum to {instance_total * 1e3:.3f} mW, {macro_adder_mw:.3f} mW below power_mw")

    # Register groups joined with their duty, and the saving a gate would give
    groups = []
    for group, flops in group_flops.items():
        unit = unit_of_group(group)
        fraction = open_fraction[unit]
        row = duty[group]
        load_share = float(row["load_cycles"]) / (fraction * cycles)
        clock_pin = sum(min(flop["internal_w"], clock_internal[flop["cell"]] * fraction) for flop in flops) \
            + len(flops) * pin_charge_w * fraction
        gates = max(1, round(len(flops) / FLOPS_PER_GATE))
        gate_cost = gates * GATE_CLOCK_FJ * 1e-15 * FREQUENCY_HZ * fraction
        if group.endswith("(remaining)"):
            decision = "no shared enable"
        elif group.startswith(PORT_GROUPS):
            decision = "port register, free-running"
        elif len(flops) < MINIMUM_FLOPS:
            decision = f"{len(flops)} flops after synthesis"
        elif float(row["duty"]) >= DUTY_LIMIT:
            decision = "duty at or above one half"
        else:
            decision = "gate"
        saving = clock_pin * (1.0 - load_share) - gate_cost if decision == "gate" else 0.0
        groups.append({"unit": unit, "group": group, "summary": summary_of.get(group), "rtl_flops": int(row["flops"]), "flops": len(flops),
                       "total": sum(flop["total_w"] for flop in flops), "clock_pin": clock_pin,
                       "duty": float(row["duty"]), "change_duty": float(row["change_duty"]),
                       "load_share": load_share, "gates": gates if decision == "gate" else 0,
                       "gate_cost": gate_cost if decision == "gate" else 0.0, "saving": saving,
                       "decision": decision})
    # Sum the entries of each group with an enable per entry
    summaries = collections.OrderedDict()
    for entry in groups:
        if entry["summary"] is None:
            continue
        summary = summaries.setdefault(entry["summary"], {
            "unit": entry["unit"], "group": entry["summary"], "summary": None, "entries": [], "rtl_flops": 0,
            "flops": 0, "total": 0.0, "clock_pin": 0.0, "gates": 0, "gate_cost": 0.0, "saving": 0.0})
        summary["entries"].append(entry)
        for key in ("rtl_flops", "flops", "total", "clock_pin", "gates", "gate_cost", "saving"):
            summary[key] += entry[key]
    for summary in summaries.values():
        entries = summary["entries"]
        row = duty[summary["group"]]
        summary["duty"] = float(row["duty"])
        summary["change_duty"] = float(row["change_duty"])
        summary["load_share"] = sum(entry["load_share"] * entry["flops"] for entry in entries) / summary["flops"]
        decisions = collections.Counter(entry["decision"] for entry in entries)
        if decisions["gate"] == len(entries):
            summary["decision"] = "gate"
        elif decisions["gate"]:
            summary["decision"] = f"gate {decisions['gate']} of {len(entries)} entries"
        else:
            summary["decision"] = entries[0]["decision"]
    listed = [entry for entry in groups if entry["summary"] is None] + list(summaries.values())
    listed.sort(key=lambda entry: (UNITS.index(entry["unit"]), -entry["total"]))

    # Write the tables
    with open(os.path.join(arguments.out, "power_figures.tsv"), "w") as handle:
        handle.write("figure\tmw\tshare\n")
        for name in FIGURES:
            handle.write(f"{name}\t{figures[name]:.3f}\t{figures[name] / power_mw:.3f}\n")
    with open(os.path.join(arguments.out, "power_units.tsv"), "w") as handle:
        handle.write("unit\tcells\tflops\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for key, entry in units.items():
            handle.write(f"{key}\t{entry['cells']}\t{entry['flops']}\t{entry['internal'] * 1e3:.3f}\t"
                         f"{entry['switching'] * 1e3:.3f}\t{entry['leakage'] * 1e3:.3f}\t{entry['total'] * 1e3:.3f}\n")
        handle.write(f"sign-off SRAM adder\t\t\t\t\t\t{macro_adder_mw:.3f}\n")
    columns = ["unit", "group", "rtl_flops", "flops", "total_uw", "clock_pin_uw", "duty", "change_duty", "load_share",
               "gates", "gate_cost_uw", "saving_uw", "decision"]

    def register_line(entry):
        return "\t".join([entry["unit"], entry["group"], str(entry["rtl_flops"]), str(entry["flops"]),
                          f"{entry['total'] * 1e6:.1f}", f"{entry['clock_pin'] * 1e6:.1f}", f"{entry['duty']:.4f}",
                          f"{entry['change_duty']:.4f}", f"{entry['load_share']:.4f}", str(entry["gates"]),
                          f"{entry['gate_cost'] * 1e6:.1f}", f"{entry['saving'] * 1e6:.1f}", entry["decision"]]) + "\n"

    with open(os.path.join(arguments.out, "power_registers.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for entry in listed:
            handle.write(register_line(entry))
    with open(os.path.join(arguments.out, "power_entries.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for entry in groups:
            if entry["summary"] is not None:
                handle.write(register_line(entry))

    write_rst(os.path.join(arguments.out, "power_tables.rst"), figures, units, macro_adder_mw, listed, groups)

    gated = [entry for entry in groups if entry["decision"] == "gate"]
    saving = sum(entry["saving"] for entry in gated)
    print(f"power-tables: clock-only internal power at the full rate: "
          + ", ".join(f"{cell} {value * 1e6:.3f} uW" for cell, value in sorted(clock_internal.items())))
    print(f"power-tables: clock pin charge {pin_charge_w * 1e6:.3f} uW a flop at the full rate")
    print(f"power-tables: {len(gated)} groups to gate, {sum(entry['flops'] for entry in gated)} flops, "
          f"{sum(entry['gates'] for entry in gated)} gates, estimated saving {saving * 1e3:.3f} mW")
    print(f"power-tables: wrote power_figures.tsv, power_units.tsv, power_registers.tsv, power_entries.tsv and "
          f"power_tables.rst in {arguments.out}")


if __name__ == "__main__":
    main()
