#!/usr/bin/env bash
# Duty probe on bad inputs

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
build=$project/build/duty/bad
good=$project/build/duty

# The good run's folder gives the log and the duty table that the table and power cases break
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --good) good=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    *) echo "usage: $0 [--build DIR] [--good DIR]" >&2; exit 2 ;;
  esac
done

status=0
mkdir -p "$build"

# Run one case and expect a non-zero exit with the given message
expect_failure() {
  local label=$1 pattern=$2
  shift 2
  echo "bad_inputs: $label"
  "$@" > "$build/$label.out" 2>&1
  local code=$?
  if [ "$code" -eq 0 ]; then
    echo "bad_inputs: FAIL $label passed"
    status=1
  elif ! grep -q -- "$pattern" "$build/$label.out"; then
    echo "bad_inputs: FAIL $label exited with $code without '$pattern', see $build/$label.out"
    status=1
  else
    echo "bad_inputs: ok, exit $code: $(grep -m 1 -- "$pattern" "$build/$label.out")"
  fi
}

# Probe naming a register that the intake does not have
python3 - "$here/duty_tb.sv" "$build/missing_register.sv" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
old = "`I.load_main, {`I.main_data"
if text.count(old) != 1:
    sys.exit(f"bad_inputs: {text.count(old)} copies of {old!r}, expected 1")
open(sys.argv[2], "w").write(text.replace(old, "`I.load_primary, {`I.main_data"))
PYTHON
expect_failure missing_register "could not build the probe" \
  "$here/run.sh" --probe "$build/missing_register.sv" --build "$build/missing_register"

# Run stopped by its time limit before the bench ends
expect_failure cut_short "timed out" \
  "$here/run.sh" --build "$build/cut_short" --seconds 0.1

# Vectors that do not exist, so the bench fails
expect_failure no_vectors "BENCH FAIL" \
  "$here/run.sh" --build "$build/no_vectors" --run "test=workload +vectors=$build/none"

# Good log with the last counts cut off
if [ -f "$good/workload.log" ]; then
  grep -v "u_output" "$good/workload.log" > "$build/truncated.log"
  expect_failure missing_count "no count for" \
    python3 "$here/duty_table.py" --log "$build/truncated.log" --probe "$here/duty_tb.sv" \
      --tsv "$build/truncated.tsv" --table "$build/truncated.rst"
else
  echo "bad_inputs: FAIL no good log at $good/workload.log, run run.sh first"
  status=1
fi

# Power tables from a sign-off folder without its power report, and from one whose instance table lacks a column
signoff=${SIGNOFF:-}
netlist=${NETLIST:-}
if [ -n "$signoff" ] && [ -n "$netlist" ] && [ -f "$good/duty.tsv" ]; then
  rm -rf "$build/no_instances" "$build/no_column"
  mkdir -p "$build/no_instances" "$build/no_column/power"
  cp "$signoff/report.json" "$build/no_instances/"
  expect_failure missing_file "no file" \
    python3 "$here/power_tables.py" --signoff "$build/no_instances" --netlist "$netlist" \
      --duty "$good/duty.tsv" --out "$build/no_instances/out"
  cp "$signoff/report.json" "$build/no_column/"
  sed '1s/leakage_w/leak_w/' "$signoff/power/instances.tsv" > "$build/no_column/power/instances.tsv"
  expect_failure missing_column "has no column leakage_w" \
    python3 "$here/power_tables.py" --signoff "$build/no_column" --netlist "$netlist" \
      --duty "$good/duty.tsv" --out "$build/no_column/out"
else
  echo "bad_inputs: FAIL the power cases need SIGNOFF, NETLIST and $good/duty.tsv"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "bad_inputs: PASS, every bad input failed"
fi
exit "$status"
