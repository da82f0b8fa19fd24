#!/usr/bin/env bash
# SRAM clock gate simulation

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
threads=${THREADS:-1}

passed=0
failed=0

finish() {
  echo "sram-clock: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

fail() {
  echo "sram-clock: FAIL: $1"
  failed=$((failed + 1))
  finish
}

# Design file, RTL folder, build folder and bench runs, all overridable
design=design.json
rtl_dir=
build=$project/build/sram_clock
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
sources=("macros/fakeregfile_128x64.sv" "tests/four_state/icg_model.sv")
for file in "${design_files[@]}"; do
  sources+=("$rtl_dir/$(basename "$file")")
done
sources+=("${bench_files[@]}" "$here/pin_check.sv" "$here/sram_clock_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Build
mkdir -p "$build"
echo "sram-clock: $(verilator --version)"
echo "sram-clock: building sram_clock_tb from ${#sources[@]} files, RTL from $rtl_dir, into $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --top-module sram_clock_tb --Mdir "$build/obj" -o bench -j "$threads" -O1 -I"$rtl_dir" "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "verilator could not build the bench, see $build/build.log"
fi

# Run each bench run with the pin checks
for entry in "${runs[@]}"; do
  read -ra arguments <<< "$entry"
  run=${arguments[0]#+test=}
  log=$build/$run.log
  echo "sram-clock: run $entry"
  timeout 120 "$build/obj/bench" "${arguments[@]}" +period_ns="$period_ns" 2>&1 | tee "$log" \
    | grep --line-buffered -E "^(sram-clock|SRAM-CLOCK|BENCH)|%Error"
  status=${PIPESTATUS[0]}
  verdict=$(grep -E "^SRAM-CLOCK " "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "sram-clock: FAIL: run $run timed out after 120 s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || grep -q "%Error" "$log"; then
    echo "sram-clock: FAIL: run $run ended with status $status, see $log"
    failed=$((failed + 1))
  elif ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "sram-clock: FAIL: run $run: the port-level bench did not pass, see $log"
    failed=$((failed + 1))
  elif [ "$verdict" != "SRAM-CLOCK PASS" ]; then
    echo "sram-clock: FAIL: run $run: ${verdict:-no verdict}"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done
finish
