#!/usr/bin/env python3
# Workload figures from a sign-off run

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

# Figures that the testbench prints, with the specification's bound on each
FIGURES = {
    "rate_32x32": ("32x32 rate (samples/cycle)", ">=", 1.0),
    "rate_64x64": ("64x64 rate (samples/cycle)", ">=", 4.0),
    "latency_4x4": ("intra 4x4 latency (cycles)", "<=", 18),
}

# Folders of the sign-off run that hold the workload logs, by netlist
SOURCES = [
    ("RTL", "bench"),
    ("synthesis netlist", "gatesim/synth"),
    ("final netlist", "gatesim/final"),
]


class FigureError(Exception):
    pass


def read_log(path):
    figures = {}
    verdict = None
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
        if match and match.group(1) in FIGURES:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("BENCH PASS"):
            verdict = "pass"
        elif line.startswith("BENCH FAIL"):
            verdict = "fail"
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise FigureError(f"{path}: no FIGURE line for {', '.join(missing)}")
    if verdict is None:
        raise FigureError(f"{path}: no BENCH PASS or BENCH FAIL line")
    return figures, verdict


def git(*arguments):
    result = subprocess.run(["git", "-C", str(PROJECT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise FigureError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def head_file(name):
    result = subprocess.run(["git", "-C", str(PROJECT), "show", f"HEAD:{name}"], capture_output=True)
    return result.stdout if result.returncode == 0 else None


# Name the commit whose sources the run read, from the hashes that the run recorded
def run_commit(report, design):
    inputs = report.get("inputs")
    if not inputs:
        raise FigureError("report.json lists no inputs")
    commit = git("rev-parse", "--short", "HEAD")
    compared = []
    differing = []
    for name, digest in sorted(inputs.items()):
        if name != design and not name.startswith("rtl/") and not name.startswith("tb/"):
            continue
        text = head_file(name)
        compared.append(name)
        if text is None or hashlib.sha256(text).hexdigest() != digest:
            differing.append(name)
    if design not in compared or not any(name.startswith("rtl/") for name in compared):
        raise FigureError(f"the run did not read both {design} and RTL under rtl/")
    if differing:
        return f"{commit}, but the run read other versions of {', '.join(differing)}"
    return f"{commit} (the run's RTL, testbench and design.json equal this commit's)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default="build/signoff/full", help="sign-off output folder")
    parser.add_argument("--design", default="design.json", help="design file that the run read")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        report_path = run / "report.json"
        if not report_path.is_file():
            raise FigureError(f"no {report_path}")
        report = json.loads(report_path.read_text())
        print(f"workload: reading {run}")
        commit = run_commit(report, arguments.design)

        rows = []
        for netlist, folder in SOURCES:
            logs = sorted(path for path in (run / folder).glob("run.test=workload*.log"))
            if not logs:
                raise FigureError(f"no workload log in {run / folder}")
            for log in logs:
                figures, verdict = read_log(log)
                start = log.name[len("run.test=workload"):-len(".log")].lstrip(".,") or "-"
                rows.append((netlist, start, figures, verdict))
                print(f"workload: {log.relative_to(run)}: {verdict}")
    except (FigureError, OSError, ValueError) as error:
        print(f"workload: FAIL {error}")
        return 1

    print()
    print(f"Sign-off run: {run} (signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')})")
    print(f"Commit: {commit}")
    print()
    header = ["Netlist", "Start"] + [FIGURES[name][0] for name in FIGURES] + ["Bench"]
    table = [header]
    for netlist, start, figures, verdict in rows:
        table.append([netlist, start] + [f"{figures[name]:g}" for name in FIGURES] + [verdict])
    bounds = [f"{sign} {bound:g}" for _, sign, bound in FIGURES.values()]
    table.append(["target", "-"] + bounds + ["pass"])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))

    # Hold each figure to its bound
    misses = []
    for netlist, start, figures, verdict in rows:
        if verdict != "pass":
            misses.append(f"{netlist} start {start}: the bench failed")
        for name, (label, sign, bound) in FIGURES.items():
            value = figures[name]
            if (sign == ">=" and value < bound) or (sign == "<=" and value > bound):
                misses.append(f"{netlist} start {start}: {label} {value:g}, bound {sign} {bound:g}")
    print()
    for miss in misses:
        print(f"workload: FAIL {miss}")
    if misses:
        return 1
    print(f"workload: every figure of {len(rows)} runs within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
