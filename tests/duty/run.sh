#!/usr/bin/env bash
# Register group duty on the workload run

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
threads=${THREADS:-1}

fail() {
  echo "duty: FAIL: $1"
  exit 1
}

# Design file, build folder, probe, outputs and run, all overridable
design=design.json
build=$project/build/duty
probe=$here/duty_tb.sv
tsv=$build/duty.tsv
table=$build/duty.rst
run="test=workload +vectors=tb/vectors"
seconds=120
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --build) build=$2; tsv=$2/duty.tsv; table=$2/duty.rst; shift 2 ;;
    --probe) probe=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --tsv) tsv=$2; shift 2 ;;
    --table) table=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --seconds) seconds=$2; shift 2 ;;
    *) echo "usage: $0 [--design FILE] [--build DIR] [--probe FILE] [--tsv FILE] [--table FILE] [--run PLUSARGS] [--seconds N]" >&2; exit 2 ;;
  esac
done

# Tools
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Sources and clock period from the design file
# The bench reads its vectors from tb/vectors, so every step runs from the project's root.
cd "$project"
[ -f "$design" ] || fail "no design file $design"
period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") \
  || fail "$design could not be read"
mapfile -t design_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
mapfile -t bench_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
[ ${#design_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] || fail "$design lists no design or bench files"

sources=("macros/fakeregfile_128x64.sv" "tests/four_state/icg_model.sv" "${design_files[@]}" "${bench_files[@]}"
         "$here/duty_counter.sv" "$probe")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Build
mkdir -p "$build"
rm -f "$build/workload.log" "$tsv" "$table"
echo "duty: $(verilator --version)"
echo "duty: building duty_tb from ${#sources[@]} files into $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --top-module duty_tb --Mdir "$build/obj" -o duty -j "$threads" -O1 "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "verilator could not build the probe, see $build/build.log"
fi

# Run the workload with the probe
read -r -a plusargs <<< "+$run"
log=$build/workload.log
echo "duty: run ${plusargs[*]} +period_ns=$period_ns"
timeout "$seconds" "$build/obj/duty" "${plusargs[@]}" +period_ns="$period_ns" > "$log" 2>&1
status=$?
grep -E "^(test |FIGURE|BENCH)|%Error" "$log"
if [ "$status" -eq 124 ]; then
  fail "the run timed out after $seconds s, see $log"
elif [ "$status" -ne 0 ]; then
  fail "the run ended with status $status, see $log"
fi

# Tables
python3 "$here/duty_table.py" --log "$log" --probe "$probe" --tsv "$tsv" --table "$table" \
  || fail "no duty table from $log"
echo "duty: PASS, $tsv and $table written"
