#!/usr/bin/env bash
# Mutant proofs

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)

passed=0
failed=0

finish() {
  echo "mutant-proofs: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

fail() {
  echo "mutant-proofs: FAIL: $1"
  failed=$((failed + 1))
  finish
}

# Build folder and tasks, both overridable
build=$here/../../build/formal
chosen=()
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --task) chosen+=("$2"); shift 2 ;;
    *) echo "usage: $0 [--build DIR] [--task NAME]..." >&2; exit 2 ;;
  esac
done

# Tools
for tool in sby yosys yosys-abc yices-smt2 tclsh; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Each task and the result that it must give. A proof must end PASS, a cover
# must reach its state, and each bad input must end FAIL with a counterexample.
tasks=(
  line_port:PASS
  line_port_taken:FAIL
  resets:PASS
  resets_pin:FAIL
  busy:PASS
  busy_pdr:PASS
  busy_no_line_valid:FAIL
  busy_no_butterfly:FAIL
  busy_extra:FAIL
  busy_reached:PASS
  miter:PASS
  miter_data0:PASS
  miter_data1:PASS
  miter_data2:PASS
  miter_data3:PASS
  miter_data4:PASS
  miter_data5:PASS
  miter_data6:PASS
  miter_data7:PASS
  miter_select:FAIL
  miter_reached:PASS
  main_port:PASS
  main_port_short:FAIL
  clear:PASS
  clear_pdr:PASS
  clear_unguarded:FAIL
  clear_free_corner:FAIL
  clear_reached:PASS
)
if [ ${#chosen[@]} -gt 0 ]; then
  selected=()
  for entry in "${tasks[@]}"; do
    for name in "${chosen[@]}"; do
      [ "${entry%%:*}" = "$name" ] && selected+=("$entry")
    done
  done
  [ ${#selected[@]} -eq ${#chosen[@]} ] || fail "unknown task in ${chosen[*]}"
  tasks=("${selected[@]}")
fi

# Run each task from the folder of the sby file, which names its sources relative to it
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$here"
echo "mutant-proofs: $(yosys -V)"
for entry in "${tasks[@]}"; do
  name=${entry%%:*}
  expected=${entry##*:}
  echo "mutant-proofs: $name, expecting $expected"
  start=$(date +%s)
  sby -f -d "$build/$name" mutants.sby "$name" > "$build/$name.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  result=$(awk '{print $1; exit}' "$build/$name/status" 2> /dev/null)
  [ -n "$result" ] || result=ERROR
  grep -E "summary: +(engine_|failed assertion|reached cover|Elapsed clock)" "$build/$name.log" | sed 's/^.*summary: */  /'
  if [ "$result" = "$expected" ]; then
    echo "mutant-proofs: $name $result in $seconds s, as expected"
    passed=$((passed + 1))
  else
    echo "mutant-proofs: FAIL: $name gave $result in $seconds s, see $build/$name.log"
    failed=$((failed + 1))
  fi
done

finish
