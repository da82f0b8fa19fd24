#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)

passed=0
failed=0

finish() {
  echo "four-state: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

fail() {
  echo "four-state: FAIL: $1"
  failed=$((failed + 1))
  finish
}

# Source root, design file and build folder, all overridable
source_root=$project
design=design.json
build=$project/build/four_state
while [ $# -gt 0 ]; do
  case $1 in
    --root) source_root=$(cd "$2" && pwd) || fail "no folder $2"; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "usage: $0 [--root DIR] [--design FILE] [--build DIR]" >&2; exit 2 ;;
  esac
done

# Tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Sources from the design file, then the macro and cell models
rtl=$(cd "$source_root" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "$design could not be read"
sources=()
for file in $rtl; do
  sources+=("$source_root/$file")
done
sources+=("$source_root/macros/fakeregfile_128x64.sv" "$here/icg_model.sv" "$here/four_state_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Compile
mkdir -p "$build"
echo "four-state: $(iverilog -V 2>&1 | head -n 1)"
echo "four-state: compiling ${#sources[@]} files of $design from $source_root into $build"
# Modules that the design file does not list are looked up in rtl/, as the sign-off bench build does.
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb -y "$source_root/rtl" -Y .sv "${sources[@]}" \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -40
  fail "iverilog could not compile the design, see $build/compile.log"
fi

# Simulate
echo "four-state: simulating"
timeout 300 vvp -n "$build/four_state.vvp" 2>&1 | tee "$build/sim.log"
status=$?
[ "$status" -ne 124 ] || fail "simulation timed out after 300 s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"

# Judge the last line only
verdict=$(tail -n 1 "$build/sim.log")
if [ "$verdict" = "FOUR-STATE PASS" ]; then
  passed=$((passed + 1))
else
  fail "reset check: $verdict"
fi
finish
