#!/usr/bin/env bash
# Fine clock gate simulation

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
threads=${THREADS:-1}

passed=0
failed=0

finish() {
  echo "clock-gates: $passed runs passed, $failed failures"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

fail() {
  echo "clock-gates: FAIL: $1"
  failed=$((failed + 1))
  finish
}

# Design file, RTL folder, build folder and bench runs, all overridable
design=design.json
rtl_dir=
build=$project/build/clock_gates
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --rtl) rtl_dir=$(cd "$2" && pwd) || fail "no folder $2"; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --run) runs+=("$2"); shift 2 ;;
    *) echo "usage: $0 [--design FILE] [--rtl DIR] [--build DIR] [--run NAME]..." >&2; exit 2 ;;
  esac
done

# Tools
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Sources, clock period and bench runs from the design file
# The bench reads its vectors from tb/vectors, so every step runs from the project's root, as sign-off's bench runs do.
cd "$project"
[ -f "$design" ] || fail "no design file $design"
period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") \
  || fail "$design could not be read"
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design") \
  || fail "$design could not be read"
mapfile -t design_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
mapfile -t bench_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
# Each run is a plusargs entry of the design file, and --run picks the entries by their test name.
mapfile -t entries < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${entries[@]}")
else
  picked=()
  for name in "${runs[@]}"; do
    for entry in "${entries[@]}"; do
      if [[ " $entry " == *" +test=$name "* ]]; then
        picked+=("$entry")
      fi
    done
  done
  [ ${#picked[@]} -eq ${#runs[@]} ] || fail "not every run named by --run is a bench run of $design"
  runs=("${picked[@]}")
fi
[ ${#design_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] \
  || fail "$design lists no design files, bench files or runs"

# Take each design file by its name from the RTL folder, by default the folder of the first
rtl_dir=${rtl_dir:-$project/$(dirname "${design_files[0]}")}
models=("macros/fakeregfile_128x64.sv" "tests/four_state/icg_model.sv")
rtl_files=()
for file in "${design_files[@]}"; do
  rtl_files+=("$rtl_dir/$(basename "$file")")
done
for file in "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" "$here/gate_check.sv"; do
  [ -f "$file" ] || fail "missing source $file"
done

mkdir -p "$build"
rm -f "$build"/*.log "$build/clock_gates_tb.sv" "$build/gates.txt" "$build/pulses.tsv"
echo "clock-gates: $(verilator --version)"
echo "clock-gates: RTL from $rtl_dir, build in $build"

# Elaborate the design alone and compare its clock gates with the load table
echo "clock-gates: elaborating $top for the gate census"
rm -rf "$build/census"
if ! verilator --json-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP --top-module "$top" \
    --Mdir "$build/census" "${models[@]}" "${rtl_files[@]}" > "$build/census.log" 2>&1; then
  tail -n 20 "$build/census.log"
  fail "verilator could not elaborate $top, see $build/census.log"
fi
python3 "$here/gate_census.py" --tree "$build/census/V$top.tree.json" --checker "$build/clock_gates_tb.sv" \
  --gates "$build/gates.txt" || fail "the gate census does not match the load table"

# Build
sources=("${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" "$here/gate_check.sv" "$build/clock_gates_tb.sv")
echo "clock-gates: building clock_gates_tb from ${#sources[@]} files"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --top-module clock_gates_tb --Mdir "$build/obj" -o bench -j "$threads" -O1 -I"$rtl_dir" "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "verilator could not build the bench, see $build/build.log"
fi

# Run each bench run with the gate checks
names=()
for entry in "${runs[@]}"; do
  read -ra arguments <<< "$entry"
  name=${arguments[0]#+test=}
  names+=("$name")
  log=$build/$name.log
  echo "clock-gates: run $entry"
  timeout 300 "$build/obj/bench" "${arguments[@]}" +period_ns="$period_ns" 2>&1 | tee "$log" \
    | grep --line-buffered -E "^(clock-gates: (run|VIOLATION)|CLOCK-GATES|BENCH)|%Error"
  status=${PIPESTATUS[0]}
  verdict=$(grep -E "^CLOCK-GATES " "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "clock-gates: FAIL: run $name timed out after 300 s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || grep -q "%Error" "$log"; then
    echo "clock-gates: FAIL: run $name ended with status $status, see $log"
    failed=$((failed + 1))
  elif ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "clock-gates: FAIL: run $name: the port-level bench did not pass, see $log"
    failed=$((failed + 1))
  elif [ "$verdict" != "CLOCK-GATES PASS" ]; then
    echo "clock-gates: FAIL: run $name: ${verdict:-no verdict}, see $log"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

# Sum each gate's load pulses over the runs
# A gate must show its counts in every run, and must pulse for a load in at least one.
logs=()
for name in "${names[@]}"; do
  logs+=("$build/$name.log")
done
python3 "$here/sum_pulses.py" --gates "$build/gates.txt" --table "$build/pulses.tsv" "${logs[@]}" \
  || failed=$((failed + 1))
finish
