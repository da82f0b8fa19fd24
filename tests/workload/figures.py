#!/usr/bin/env python3
# Workload figures from a sign-off run

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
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


# Rebuild the patched copy from the commit's rtl/, tb/, model/ and patches, as make eco-source does
# The model is copied too, since one of the patches changes it.
def patched_copy(folder):
    patches = git("ls-tree", "--name-only", "HEAD", "eco/").split()
    patches = sorted(name for name in patches if name.endswith(".patch"))
    if not patches:
        raise FigureError("HEAD holds no eco/*.patch")
    archive = subprocess.run(["git", "-C", str(PROJECT), "archive", "HEAD", "rtl", "tb", "model"], capture_output=True)
    if archive.returncode != 0:
        raise FigureError(f"git archive HEAD rtl tb model: {archive.stderr.decode().strip()}")
    if subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout).returncode != 0:
        raise FigureError("the archive of HEAD's rtl/, tb/ and model/ could not be unpacked")
    for name in patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--no-backup-if-mismatch", "-d", folder],
                                input=head_file(name), capture_output=True)
        if result.returncode != 0:
            raise FigureError(f"HEAD's {name} does not apply to HEAD's rtl/, tb/ and model/")
    return patches


# Name the commit whose sources the run read, from the hashes that the run recorded
# With a patched folder, the run's files under it are compared with the commit's rtl/ and tb/ after its eco/*.patch.
def run_commit(report, design, patched):
    inputs = report.get("inputs")
    if not inputs:
        raise FigureError("report.json lists no inputs")
    commit = git("rev-parse", "--short", "HEAD")
    prefix = f"{patched.rstrip('/')}/" if patched else ""
    with tempfile.TemporaryDirectory() as folder:
        patches = patched_copy(folder) if patched else []
        compared = []
        differing = []
        for name, digest in sorted(inputs.items()):
            if name == design:
                text = head_file(name)
            elif name.startswith(f"{prefix}rtl/") or name.startswith(f"{prefix}tb/"):
                if patched:
                    path = Path(folder) / name[len(prefix):]
                    text = path.read_bytes() if path.is_file() else None
                else:
                    text = head_file(name)
            else:
                continue
            compared.append(name)
            if text is None or hashlib.sha256(text).hexdigest() != digest:
                differing.append(name)
    if patched and (design not in compared or not any(name.startswith(f"{prefix}rtl/") for name in compared)):
        raise FigureError(f"the run did not read both {design} and RTL under {prefix}")
    if differing:
        return f"{commit}, but the run read other versions of {', '.join(differing)}"
    if patched:
        return (f"{commit} (the run's {design} equals this commit's, and its RTL and testbench equal this commit's "
                f"rtl/ and tb/ with {', '.join(patches)} applied)")
    return f"{commit} (the run's RTL, testbench and design.json equal this commit's)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default="build/signoff/full", help="sign-off output folder")
    parser.add_argument("--design", default="design.json", help="design file that the run read")
    parser.add_argument("--patched", help="folder of the patched rtl/ and tb/ that the run read")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        report_path = run / "report.json"
        if not report_path.is_file():
            raise FigureError(f"no {report_path}")
        report = json.loads(report_path.read_text())
        print(f"workload: reading {run}")
        commit = run_commit(report, arguments.design, arguments.patched)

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
