#!/usr/bin/env python3
# Register group duty table

import argparse
import re
import sys

UNIT_ORDER = ["u_reset", "u_intake", "u_line_buffer", "u_secondary", "u_first_pass", "u_transpose", "u_second_pass",
              "u_wavelet", "u_transform_4x4", "u_output"]
PORT_GROUPS = ("u_intake.skid_data", "u_output.pair_data")
DUTY_LIMIT = 0.5
MINIMUM_FLOPS = 16


def fail(message):
    print(f"duty: FAIL: {message}")
    sys.exit(1)


def expected_groups(probe_path):
    """Units and groups that the probe declares, with the engine macro expanded."""
    text = open(probe_path).read()
    engines = re.findall(r'`ENGINE\(\s*\w+\s*,\s*[\w.]+\s*,\s*\w+\s*,\s*"([^"]+)"\s*,\s*"([^"]+)"\s*,\s*"([^"]+)"\s*\)', text)
    names = {"UNIT": 0, "BUTTERFLY": 1, "LANE": 2}
    groups = []
    for unit, group in re.findall(r'`DUTY\(\s*\w+\s*,\s*("[^"]*"|UNIT|BUTTERFLY|LANE)\s*,\s*"([^"]*)"', text):
        if unit in names:
            if not engines:
                fail(f"{probe_path} uses {unit} outside an expanded engine macro")
            for engine in engines:
                groups.append((engine[names[unit]], group))
        else:
            groups.append((unit.strip('"'), group))
    if not groups:
        fail(f"{probe_path} declares no group")
    return groups


def read_log(log_path):
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")

    # Bench verdict
    if not any(line.startswith("BENCH PASS") for line in lines):
        fail(f"{log_path} has no BENCH PASS")
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("%Error") or line.startswith("duty: FAIL"):
            fail(f"{log_path}: {line}")

    # Counts
    cycles = None
    reset_cycles = None
    gates = {}
    counts = {}
    ended = False
    for line in lines:
        if not line.startswith("duty:"):
            continue
        if line.startswith("duty: group\t"):
            fields = line.split("\t")
            if len(fields) != 8:
                fail(f"unparsed line in {log_path}: {line}")
            _, unit, group, index, flops, load, change, enable = fields
            key = (unit, group, int(index))
            if key in counts:
                fail(f"{unit} {group} {index} counted twice")
            counts[key] = {"flops": int(flops), "load": int(load), "change": int(change), "enable": enable}
            continue
        match = re.fullmatch(r"duty: cycles (\d+) reset (\d+)", line)
        if match:
            cycles, reset_cycles = int(match[1]), int(match[2])
            continue
        match = re.fullmatch(r"duty: gate (\S+) open (\d+) pulses (\d+)", line)
        if match:
            gates[match[1]] = (int(match[2]), int(match[3]))
            continue
        if line == "duty: end":
            ended = True
            continue
        fail(f"unparsed line in {log_path}: {line}")

    if not ended or cycles is None:
        fail(f"{log_path} ends before the probe's totals, so the run was cut short")
    if cycles == 0:
        fail(f"{log_path} counts no cycle after reset")
    if len(gates) != 4:
        fail(f"{log_path} gives {len(gates)} unit gates, expected 4")
    for gate, (opened, pulses) in gates.items():
        if opened != pulses:
            fail(f"{gate} was open at {opened} edges but its clock pulsed {pulses} times")
    return cycles, reset_cycles, gates, counts


def group_name(unit, group, index):
    if index >= 0:
        unit = unit.replace("[*]", f"[{index}]")
        group = group.replace("[*]", f"[{index}]")
    if group == "remaining":
        return f"{unit} (remaining)"
    registers = group.split()
    if len(registers) == 1:
        return f"{unit}.{registers[0]}"
    return f"{unit}.{{{', '.join(registers)}}}"


def build_rows(cycles, counts, expected):
    found = {(unit, group) for unit, group, _ in counts}
    missing = sorted(set(expected) - found)
    if missing:
        fail("no count for " + ", ".join(f"{unit} {group}" for unit, group in missing))
    extra = sorted(found - set(expected))
    if extra:
        fail("counts for groups the probe does not declare: " + ", ".join(f"{unit} {group}" for unit, group in extra))

    rows = []
    notes = []
    order = sorted(set(expected), key=lambda key: (UNIT_ORDER.index(key[0].split(".")[0]), expected.index(key)))
    for unit, group in order:
        indices = sorted(index for u, g, index in counts if (u, g) == (unit, group))
        entries = [counts[(unit, group, index)] for index in indices]
        if indices == [-1]:
            entry = entries[0]
            rows.append(row(unit, group_name(unit, group, -1), entry["flops"], entry["load"], entry["change"], cycles,
                            entry["enable"], "group"))
            continue
        if indices != list(range(len(indices))):
            fail(f"{unit} {group} has entries {indices}, expected 0 to {len(indices) - 1}")
        for index, entry in zip(indices, entries):
            enable = re.sub(r"\bN\b", str(index), entry["enable"])
            rows.append(row(unit.replace("[*]", f"[{index}]"), group_name(unit, group, index), entry["flops"],
                            entry["load"], entry["change"], cycles, enable, "entry"))

        # Summary over the entries, weighted by flops
        flops = sum(entry["flops"] for entry in entries)
        load = round(sum(entry["flops"] * entry["load"] for entry in entries) / flops)
        change = round(sum(entry["flops"] * entry["change"] for entry in entries) / flops)
        rows.append(row(unit, group_name(unit, group, -1), flops, load, change, cycles,
                        f"per entry N: {entries[0]['enable']}", "summary"))
        duties = ", ".join(f"{index}: {entry['load'] / cycles:.3f}" for index, entry in zip(indices, entries))
        notes.append((group_name(unit, group, -1),
                      f"{len(indices)} entries of {entries[0]['flops']} flops, duty by entry {duties}"))
    return rows, notes


def row(unit, group, flops, load, change, cycles, enable, kind):
    base_unit = unit.split(".")[0]
    return {"unit": base_unit, "scope": unit, "group": group, "flops": flops, "load_cycles": load,
            "change_cycles": change, "cycles": cycles, "duty": load / cycles, "change_duty": change / cycles,
            "enable": enable, "kind": kind}


def verdict(entry):
    if entry["group"].endswith("(remaining)"):
        return "no shared enable"
    if entry["group"].startswith(PORT_GROUPS):
        return "port register, free-running"
    if entry["flops"] < MINIMUM_FLOPS:
        return f"under {MINIMUM_FLOPS} flops"
    if entry["duty"] < DUTY_LIMIT:
        return "gate"
    return "duty at or above one half"


def write_tsv(path, rows):
    columns = ["unit", "group", "flops", "load_cycles", "change_cycles", "cycles", "duty", "change_duty", "enable"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for entry in rows:
            values = [entry["unit"], entry["group"], str(entry["flops"]), str(entry["load_cycles"]),
                      str(entry["change_cycles"]), str(entry["cycles"]), f"{entry['duty']:.4f}",
                      f"{entry['change_duty']:.4f}", entry["enable"]]
            handle.write("\t".join(values) + "\n")


def write_table(path, rows, notes, cycles, reset_cycles, gates, log_path):
    lines = [
        "Register group duty on the workload run",
        "=======================================",
        "",
        f"Generated by tests/duty/duty_table.py from {log_path}. Do not edit by hand.",
        "",
        f"Cycles counted: {cycles} rising edges of core_clk from the end of reset, {reset_cycles} of them in reset.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Unit gate",
        "     - Open edges, reset included",
        "     - Gated clock pulses",
    ]
    for gate, (opened, pulses) in gates.items():
        lines += [f"   * - {gate}", f"     - {opened}", f"     - {pulses}"]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Flops",
        "     - Duty",
        "     - Change duty",
        "     - Enable",
        "     - Verdict",
    ]
    for entry in rows:
        if entry["kind"] == "entry":
            continue
        lines += [
            f"   * - ``{entry['group']}``",
            f"     - {entry['flops']}",
            f"     - {entry['duty']:.3f}",
            f"     - {entry['change_duty']:.3f}",
            f"     - ``{entry['enable']}``",
            f"     - {verdict(entry)}",
        ]
    lines += ["", "Groups with an enable per entry, by entry:", ""]
    lines += [f"- ``{group}``: {text}" for group, text in notes]
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    # Read the run and the groups the probe declares
    expected = expected_groups(arguments.probe)
    cycles, reset_cycles, gates, counts = read_log(arguments.log)
    print(f"duty: {len(counts)} counts for {len(set(expected))} groups over {cycles} cycles")

    # Rows and the flops they cover
    rows, notes = build_rows(cycles, counts, expected)
    total = sum(entry["flops"] for entry in rows if entry["kind"] != "entry")
    gated = [entry for entry in rows if entry["kind"] != "entry" and verdict(entry) == "gate"]
    print(f"duty: {total} flops in {len(rows)} rows, {sum(entry['flops'] for entry in gated)} of them in "
          f"{len(gated)} groups under the gating rule")

    # A hold-multiplexer group cannot change at an edge where it does not load
    for entry in rows:
        if entry["change_cycles"] > entry["load_cycles"] and "free-running" not in entry["enable"] \
                and not entry["group"].endswith("(remaining)"):
            fail(f"{entry['group']} changed at {entry['change_cycles']} edges but loaded at only {entry['load_cycles']}")

    write_tsv(arguments.tsv, rows)
    write_table(arguments.table, rows, notes, cycles, reset_cycles, gates, arguments.log)
    print(f"duty: wrote {arguments.tsv} and {arguments.table}")


if __name__ == "__main__":
    main()
