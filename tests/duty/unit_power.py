#!/usr/bin/env python3
# Power by group and by unit of a release 2.0 sign-off run
# It takes power_tables.py's rules for flops, logic and service cells, without a duty table: each flop belongs to the
# unit of its register group, and each logic cell to the unit of the nearest register, macro or port that it feeds.
# Fine gates count in their unit. It fails on a missing file, column, figure or unparsed value, and on a flop or
# instance that no rule places.

import argparse
import collections
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_tables import (FIGURES, INSTANCE_COLUMNS, UNITS, attribute_logic, cell_class, clock_tree_net,  # noqa: E402
                          fail, flop_group, read_netlist, read_tsv, simple_table, unit_of_group)

SERVICES = ["logic with no register downstream", "clock tree: core_clk", "clock tree: first_pass_clk",
            "clock tree: second_pass_clk", "clock tree: wavelet_clk", "clock tree: transform_4x4_clk",
            "clock tree: SRAM pins", "unit clock gates", "SRAM macros", "SRAM clock gates", "hold buffers",
            "repair buffers", "port buffers", "fill and taps"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no file {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    values = {}
    for name in FIGURES:
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
        value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
        if not isinstance(value, (int, float)):
            fail(f"{report_path}: figure {name} is {value!r}")
        values[name] = float(value)

    instances_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    rows = read_tsv(instances_path, INSTANCE_COLUMNS)
    for row in rows:
        for column in INSTANCE_COLUMNS[2:]:
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{instances_path}: {row['instance']} has {column} {row[column]!r}")

    unit_of_flop = {}
    for row in rows:
        if row["cell"].startswith("SDFH"):
            group = flop_group(row["instance"].split("$")[0])
            if group is None:
                fail(f"flop {row['instance']} matches no register group")
            unit_of_flop[row["instance"]] = unit_of_group(group)

    instances, outputs = read_netlist(arguments.netlist)
    netlist_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    if netlist_flops != set(unit_of_flop):
        fail(f"the netlist has {len(netlist_flops)} flops and {instances_path} {len(unit_of_flop)}, not the same set")
    owner = attribute_logic(instances, outputs, unit_of_flop)

    units = collections.OrderedDict((key, {"cells": 0, "flops": 0, "gates": 0, "internal": 0.0, "switching": 0.0,
                                           "leakage": 0.0, "total": 0.0}) for key in UNITS + SERVICES)
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell.startswith("SDFH"):
            key = unit_of_flop[name]
        else:
            # Release 2.0's clock_gate puts its cell in a generate block of the drive (g_x1, g_x4, g_x8)
            kind = "unit clock gates" if re.match(r"u_gate_\w+\.g_x\d+\.u_cell$", name) else cell_class(name, cell)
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
        entry["gates"] += cell.startswith("ICG") and key in UNITS
        for column in ("internal", "switching", "leakage", "total"):
            entry[column] += row[f"{column}_w"]
    instance_total = sum(entry["total"] for entry in units.values())
    macro_adder_mw = values["power_mw"] - instance_total * 1e3
    print(f"unit-power: {len(rows)} instances, {len(unit_of_flop)} flops, sum {instance_total * 1e3:.3f} mW, "
          f"{macro_adder_mw:.3f} mW below power_mw")

    lines = ["Power by group and unit", "=======================", "",
             f"Written by tests/duty/unit_power.py from {arguments.signoff}. Do not edit by hand.", ""]
    lines += simple_table(["Figure", "mW", "Share"],
                          [[f"``{name}``", f"{values[name]:.2f}", f"{100 * values[name] / values['power_mw']:.1f} %"]
                           for name in FIGURES])
    table = [[key, str(entry["cells"]), str(entry["flops"]), str(entry["gates"]), f"{entry['internal'] * 1e3:.3f}",
              f"{entry['switching'] * 1e3:.3f}", f"{entry['leakage'] * 1e3:.3f}", f"{entry['total'] * 1e3:.3f}"]
             for key, entry in units.items()]
    table.append(["SRAM adder of the sign-off check", "", "", "", "", "", "", f"{macro_adder_mw:.3f}"])
    lines += simple_table(["Unit or class", "Cells", "Flops", "Fine gates", "Internal (mW)", "Switching (mW)",
                           "Leakage (mW)", "Total (mW)"], table)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"unit-power: wrote {arguments.out}")


if __name__ == "__main__":
    main()
