#!/usr/bin/env bash
# SRAM clock gate simulation on broken copies of the RTL

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
build=$project/build/sram_clock_bad
run=dr1
design=design.json

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *) echo "usage: $0 [--build DIR] [--run NAME] [--design FILE]" >&2; exit 2 ;;
  esac
done

# Find the RTL folder of the design file
rtl=$(cd "$project" && python3 -c "import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))['files'][0]))" "$design") \
  || { echo "bad_inputs: FAIL $design could not be read"; exit 1; }
echo "bad_inputs: breaking copies of $rtl for $design"

status=0

# Copy the RTL folder and replace one piece of text in one file
# The copy is refused unless the text occurs exactly once, so that a changed source cannot leave the copy intact.
break_copy() {
  local label=$1 file=$2 old=$3 new=$4
  rm -rf "${build:?}/$label"
  mkdir -p "$build/$label"
  cp -r "$project/$rtl" "$build/$label/rtl"
  python3 - "$build/$label/rtl/$file" "$old" "$new" <<'EOF'
import sys

path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"bad_inputs: {text.count(old)} copies of {old!r} in {path}, expected 1")
open(path, "w").write(text.replace(old, new))
EOF
}

# Run the test on a broken copy, and expect a failing verdict and the given violation
expect_failure() {
  local label=$1 pattern=$2
  echo "bad_inputs: $label"
  if THREADS=${THREADS:-1} "$here/run.sh" --design "$design" --rtl "$build/$label/rtl" --build "$build/$label" --run "$run" \
      > "$build/$label/run.log" 2>&1; then
    echo "bad_inputs: FAIL the test passed on $label (log in $build/$label/run.log)"
    status=1
  elif ! grep -q -E "$pattern" "$build/$label/run.log"; then
    echo "bad_inputs: FAIL the test failed on $label without '$pattern' (log in $build/$label/run.log)"
    tail -n 5 "$build/$label/run.log"
    status=1
  else
    echo "bad_inputs: caught, $(grep -m1 -E "$pattern" "$build/$label/run.log")"
    grep -E "^sram-clock: end at" "$build/$label/run.log"
  fi
}

mkdir -p "$build"

# Write gate always open
if break_copy open_write_gate sram_1r1w.sv \
    "assign write_gate_enable = write_enable | reset;" "assign write_gate_enable = 1'b1;"; then
  expect_failure open_write_gate "VIOLATION .* wclk rose with no access and no reset"
else
  status=1
fi

# Read gate opened by the reset alone
if break_copy lost_read sram_1r1w.sv \
    "assign read_gate_enable = read_enable | reset;" "assign read_gate_enable = reset;"; then
  expect_failure lost_read "VIOLATION .* rclk stayed low in an access cycle"
else
  status=1
fi

# Write gate without the reset term
if break_copy write_gate_without_reset sram_1r1w.sv \
    "assign write_gate_enable = write_enable | reset;" "assign write_gate_enable = write_enable;"; then
  expect_failure write_gate_without_reset "VIOLATION .* wclk stayed low in a reset cycle"
else
  status=1
fi

# Read gate on the inverted clock, so that the pin rises at the falling edge
if break_copy late_read_clock sram_1r1w.sv \
    $'u_read_gate (\n    .clk(clk),' $'u_read_gate (\n    .clk(!clk),'; then
  expect_failure late_read_clock "VIOLATION .* rclk had 1 rising edges, the last at [0-9.]+ ns, with core_clk rising at"
else
  status=1
fi

# Bank 3 never written
if break_copy idle_bank transpose_memory.sv \
    "bank_write[bank] = result_take && (write_line[1:0] == 2'(bank));" \
    "bank_write[bank] = result_take && (write_line[1:0] == 2'(bank)) && (bank != 3);"; then
  expect_failure idle_bank "bank 3 has 0 write edges, at least [0-9]+ needed"
else
  status=1
fi

if [ $status -ne 0 ]; then
  echo "bad_inputs: FAIL some broken copy passed or failed for another reason"
  exit 1
fi
echo "bad_inputs: every broken copy failed the SRAM clock test as expected"
