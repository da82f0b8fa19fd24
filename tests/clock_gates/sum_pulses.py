#!/usr/bin/env python3
# Load pulses of every fine gate over the bench runs

import argparse
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^clock-gates: count (\S+) edges (\d+) load (\d+) reset (\d+) violations (\d+)$")
SHOWN = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True, help="list of the table's gates")
    parser.add_argument("--table", required=True, help="TSV of the summed counts to write")
    parser.add_argument("logs", nargs="+", help="log of each bench run")
    arguments = parser.parse_args()

    gates = [line.strip() for line in Path(arguments.gates).read_text().splitlines() if line.strip()]
    totals = {gate: {"edges": 0, "load": 0, "reset": 0} for gate in gates}
    seen = {gate: 0 for gate in gates}

    # Add each run's counts
    for log in arguments.logs:
        try:
            lines = Path(log).read_text().splitlines()
        except OSError:
            lines = []
        for line in lines:
            match = COUNT.match(line)
            if match and match.group(1) in totals:
                gate = match.group(1)
                seen[gate] += 1
                totals[gate]["edges"] += int(match.group(2))
                totals[gate]["load"] += int(match.group(3))
                totals[gate]["reset"] += int(match.group(4))

    # Write and print the sums
    with open(arguments.table, "w") as table:
        table.write("gate\tedges\tload_pulses\treset_pulses\n")
        for gate in gates:
            count = totals[gate]
            table.write(f"{gate}\t{count['edges']}\t{count['load']}\t{count['reset']}\n")
            print(f"clock-gates: summed {gate}: {count['load']} load pulses, {count['reset']} reset pulses, "
                  f"{count['edges']} edges")

    # Require counts from every run and a load pulse from every gate
    runs = len(arguments.logs)
    problems = []
    for gate in gates:
        if seen[gate] != runs:
            problems.append(f"{gate} reported counts in {seen[gate]} of {runs} runs")
        elif totals[gate]["load"] == 0:
            problems.append(f"{gate} never pulsed for a load outside reset in {runs} runs")
    for problem in problems[:SHOWN]:
        print(f"clock-gates: FAIL: {problem}")
    if len(problems) > SHOWN:
        print(f"clock-gates: FAIL: {len(problems) - SHOWN} more gates as above, see {arguments.table}")

    fewest = min(gates, key=lambda gate: totals[gate]["load"])
    print(f"clock-gates: summary: {len(gates)} gates checked, {sum(count['edges'] for count in totals.values())} "
          f"gate edges checked, {sum(count['load'] for count in totals.values())} load pulses over {runs} runs, "
          f"fewest load pulses {totals[fewest]['load']} ({fewest}), counts in {arguments.table}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
