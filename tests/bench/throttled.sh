#!/usr/bin/env bash
# Throttled workload run

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
build=$project/build/bench_throttled
ready_period=8
threads=${THREADS:-1}

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --ready-period) ready_period=$2; shift 2 ;;
    *) echo "usage: $0 [--build DIR] [--ready-period N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "throttled: FAIL: $1"
  exit 1
}

# Check the tools
for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Collect the sources and the clock period from design.json
cd "$project"
read -r period_ns bench_top < <(python3 -c "import json; d = json.load(open('design.json')); print(d['clocks'][0]['period_ns'], d['bench']['top'])") \
  || fail "design.json could not be read"
mapfile -t sources < <(python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))")
sources=("macros/fakeregfile_128x64.sv" "tests/four_state/icg_model.sv" "${sources[@]}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Build the bench
mkdir -p "$build"
echo "throttled: $(verilator --version)"
echo "throttled: building $bench_top from ${#sources[@]} files into $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --top-module "$bench_top" --Mdir "$build/obj" -o bench -j "$threads" -O1 -Irtl "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "verilator could not build the bench, see $build/build.log"
fi

# Run the workload with the receiver throttled
echo "throttled: workload run with residual_ready high in one cycle of $ready_period"
timeout 300 "$build/obj/bench" +test=workload +vectors=tb/vectors +ready_period="$ready_period" +period_ns="$period_ns" > "$build/run.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "the run timed out after 300 s"
grep -E "^(FIGURE|BENCH)" "$build/run.log"

# Expect each target missed and a failing verdict
missed=0
for figure in rate_32x32 rate_64x64 latency_4x4; do
  if grep -q "^FIGURE $figure " "$build/run.log" && grep -q "BENCH FAIL: .*: $figure: .*target" "$build/run.log"; then
    echo "throttled: PASS the bench fails on $figure"
  else
    echo "throttled: MISS the bench does not fail on $figure"
    missed=$((missed + 1))
  fi
done
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/run.log" | tail -n 1)
if [ "${verdict:0:10}" != "BENCH FAIL" ]; then
  echo "throttled: MISS the run ends in '$verdict' and not in BENCH FAIL"
  missed=$((missed + 1))
fi
[ "$missed" -eq 0 ] || fail "$missed expected failures not seen"
echo "throttled: every target failed as expected"
