#!/usr/bin/env bash
# Fine clock gate test on broken copies of the RTL

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
build=$project/build/clock_gates_bad
run=dr2
design=design.json
rtl=

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --rtl) rtl=$(cd "$2" && pwd) || { echo "bad_inputs: FAIL no folder $2"; exit 1; }; shift 2 ;;
    *) echo "usage: $0 [--build DIR] [--run NAME] [--design FILE] [--rtl DIR]" >&2; exit 2 ;;
  esac
done

# Find the RTL folder of the design file unless one is given
if [ -z "$rtl" ]; then
  rtl=$(cd "$project" && python3 -c "import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))['files'][0]))" "$design") \
    || { echo "bad_inputs: FAIL $design could not be read"; exit 1; }
  rtl=$project/$rtl
fi
echo "bad_inputs: breaking copies of $rtl for $design"

status=0

# Copy the RTL folder and replace one piece of text in one file
# The copy is refused unless the text occurs exactly once (or at least once with ALL), so that a changed
# source cannot leave the copy intact.
copy_rtl() {
  local label=$1
  rm -rf "${build:?}/$label"
  mkdir -p "$build/$label"
  cp -r "$rtl" "$build/$label/rtl"
}

break_copy() {
  local label=$1 file=$2 old=$3 new=$4 count=${5:-ONE}
  copy_rtl "$label"
  python3 - "$build/$label/rtl/$file" "$old" "$new" "$count" <<'EOF'
import sys

path, old, new, count = sys.argv[1:]
text = open(path).read()
found = text.count(old)
if (count == "ONE" and found != 1) or found == 0:
    sys.exit(f"bad_inputs: {found} copies of {old!r} in {path}, expected {'1' if count == 'ONE' else 'at least 1'}")
open(path, "w").write(text.replace(old, new))
EOF
}

# Run the test on a broken copy, and expect a failing verdict and every given message
expect_failure() {
  local label=$1 run_plusargs=$2
  shift 2
  echo "bad_inputs: $label"
  if THREADS=${THREADS:-1} "$here/run.sh" --design "$design" --rtl "$build/$label/rtl" --build "$build/$label/test" \
      --run "$run_plusargs" > "$build/$label/run.log" 2>&1; then
    echo "bad_inputs: FAIL the test passed on $label (log in $build/$label/run.log)"
    status=1
    return
  fi
  for pattern in "$@"; do
    if ! grep -q -E "$pattern" "$build/$label/run.log"; then
      echo "bad_inputs: FAIL the test failed on $label without '$pattern' (log in $build/$label/run.log)"
      grep -E "FAIL|VIOLATION" "$build/$label/run.log" | head -n 5
      status=1
      return
    fi
    echo "bad_inputs: caught, $(grep -m1 -E "$pattern" "$build/$label/run.log")"
  done
}

mkdir -p "$build"

# Transpose read-data gate held open
# The read port holds its word between reads, so the bench cannot see this one.
if break_copy open_bank_word transpose_memory.sv \
    ".enable(macro_valid || reset)," ".enable(1'b1),"; then
  expect_failure open_bank_word "$run" \
    "VIOLATION run [^ ]+ cycle [0-9]+: u_transpose\.g_bank_word\[[0-9]\]\.g_slice\[[0-9]\]\.u_gate_bank_word pulsed with no load and no reset"
else
  status=1
fi

# Intake small stream gate that never opens
if break_copy closed_small coefficient_intake.sv \
    ".enable(load_small || reset)," ".enable(1'b0),"; then
  expect_failure closed_small "$run" \
    "VIOLATION run [^ ]+ cycle [0-9]+: u_intake\.g_small_slice\[[0-9]\]\.u_gate_small stayed closed in a load cycle" \
    "VIOLATION run [^ ]+ cycle [0-9]+: u_intake\.g_small_slice\[[0-9]\]\.u_gate_small stayed closed in a reset cycle" \
    "FAIL: run [^ ]+: the port-level bench did not pass"
else
  status=1
fi

# Line buffer corner gate without its reset term
if break_copy hold_without_reset line_buffer.sv \
    ".enable((take_beat && input_corner && (corner_count == 2'(entry))) || reset)," \
    ".enable(take_beat && input_corner && (corner_count == 2'(entry))),"; then
  expect_failure hold_without_reset "$run" \
    "VIOLATION run [^ ]+ cycle [0-9]+: u_line_buffer\.g_hold_entry\[[0-9]\]\.g_slice\[[0-9]\]\.u_gate_hold stayed closed in a reset cycle"
else
  status=1
fi

# Lane product gated by the registered hold copy, a cycle late
if break_copy product_on_hold_copy mac_lane.sv \
    ".enable((coefficient_valid && active) || reset)," ".enable(!product_hold || reset),"; then
  expect_failure product_on_hold_copy "$run" \
    "VIOLATION run [^ ]+ cycle [0-9]+: u_(first|second)_pass\.g_lane\[[0-9]\]\.u_lane\.g_gated\.u_gate_product pulsed with no load and no reset" \
    "VIOLATION run [^ ]+ cycle [0-9]+: u_(first|second)_pass\.g_lane\[[0-9]\]\.u_lane\.g_gated\.u_gate_product stayed closed in a load cycle"
else
  status=1
fi

# Gate renamed, so that the table names a gate that is gone and the RTL has one that the table lacks
if break_copy renamed_gate coefficient_intake.sv ") u_gate_main (" ") u_gate_main_data ("; then
  expect_failure renamed_gate "$run" \
    "VIOLATION census: u_intake\.g_main_slice\[0\]\.u_gate_main is in the load table but is no fine gate in the RTL" \
    "VIOLATION census: fine gate u_intake\.g_main_slice\[0\]\.u_gate_main_data \(DRIVE 8\) is missing from the load table"
else
  status=1
fi

# Word gate built with the default weak cell, which the census must still see
if break_copy weak_word_gate secondary_transform.sv \
    $'clock_gate #(\n      .DRIVE(8)\n    ) u_gate_word (' $'clock_gate #(\n      .DRIVE(1)\n    ) u_gate_word ('; then
  expect_failure weak_word_gate "$run" \
    "VIOLATION census: clock gate u_secondary\.g_word\[0\]\.u_gate_word \(DRIVE 1\) is neither a fine gate nor a unit or SRAM gate"
else
  status=1
fi

# Word gate with its test enable tied low
if break_copy word_test_enable secondary_transform.sv ".test_enable(scan_enable)," ".test_enable(1'b0),"; then
  expect_failure word_test_enable "$run" \
    "VIOLATION census: fine gate u_secondary\.g_word\[0\]\.u_gate_word does not take the top's scan_enable on test_enable"
else
  status=1
fi

# Butterfly decode renamed, so that a hold copy reads a signal that is gone
if break_copy lost_decode butterfly_8.sv "advance_next" "phase_advance_next" ALL; then
  expect_failure lost_decode "$run" \
    "FAIL: verilator could not build the bench"
else
  status=1
fi

# Unchanged RTL on a run without 4x4 blocks, in which the 4x4 path's gates never load
if copy_rtl no_small_blocks; then
  expect_failure no_small_blocks dr1 \
    "FAIL: u_transform_4x4\.g_column\[[0-9]\]\.g_slice\[[0-9]\]\.u_gate_column never pulsed for a load outside reset in 1 runs"
else
  status=1
fi

if [ $status -ne 0 ]; then
  echo "bad_inputs: FAIL some broken copy passed, failed for another reason or could not be made"
  exit 1
fi
echo "bad_inputs: every broken copy failed the clock gate test as expected"
