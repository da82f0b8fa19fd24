#!/usr/bin/env bash
# View checks on damaged views

set -u -o pipefail

views=${1:?usage: $0 VIEWS_DIR SIGNOFF_TIMING}
timing=${2:?usage: $0 VIEWS_DIR SIGNOFF_TIMING}
bad=${views}_bad
design=avs2_inverse_transform
status=0

# Run one check on a damaged copy and expect it to fail
expect_failure() {
  local label=$1
  shift
  echo "bad_inputs: $label"
  if "$@" > "$bad/$label.log" 2>&1; then
    echo "bad_inputs: FAIL the check passed on $label (log in $bad/$label.log)"
    status=1
  else
    echo "bad_inputs: caught, $(grep -m1 -E 'FAIL|Error|ERROR' "$bad/$label.log")"
  fi
}

# Copy the good views
fresh_copy() {
  rm -rf "$bad"
  mkdir -p "$bad"
  cp "$views/$design.lef" "$views/${design}_SS.lib" "$views/${design}_FF.lib" \
    "$views/${design}_SS_reference.txt" "$views/${design}_FF_reference.txt" "$bad/"
}

# Cut the SS model in half
fresh_copy
size=$(stat -L -c %s "$views/${design}_SS.lib")
head -c $((size / 2)) "$views/${design}_SS.lib" > "$bad/${design}_SS.lib"
expect_failure truncated_lib_openroad env VIEWS_DIR="$bad" openroad -no_init -no_splash -exit tests/views/check_openroad.tcl
expect_failure truncated_lib_yosys env VIEWS_DIR="$bad" yosys -q -c tests/views/check_yosys.tcl
expect_failure truncated_lib_sta env VIEWS_DIR="$bad" SIGNOFF_TIMING="$timing" COMPARE_CORNER=SS PORT_TOLERANCE_PS=1000 \
  sta -no_splash -exit tests/views/compare_ports.tcl

# Drop one pin from the LEF
fresh_copy
awk '/^  PIN coeff_valid$/ {skip = 1} !skip {print} /^  END coeff_valid$/ {skip = 0}' "$views/$design.lef" > "$bad/$design.lef"
if cmp -s "$views/$design.lef" "$bad/$design.lef"; then
  echo "bad_inputs: FAIL no pin coeff_valid to drop from the LEF"
  status=1
fi
expect_failure missing_pin env VIEWS_DIR="$bad" openroad -no_init -no_splash -exit tests/views/check_openroad.tcl

# Give the FF model the SS model's times, as a session with both corners loaded would
fresh_copy
sed "s/library (${design}_SS)/library (${design}_FF)/" "$views/${design}_SS.lib" > "$bad/${design}_FF.lib"
expect_failure slow_model_at_ff env VIEWS_DIR="$bad" SIGNOFF_TIMING="$timing" COMPARE_CORNER=FF PORT_TOLERANCE_PS=15 \
  sta -no_splash -exit tests/views/compare_ports.tcl

# Demand that the model read 1000 ps worse than sign-off at every port
fresh_copy
expect_failure tight_tolerance env VIEWS_DIR="$bad" SIGNOFF_TIMING="$timing" COMPARE_CORNER=SS PORT_TOLERANCE_PS=-1000 \
  sta -no_splash -exit tests/views/compare_ports.tcl

# Read the ports from a copy of the top RTL with one more output
fresh_copy
top=${VIEWS_RTL:-rtl/$design.sv}
sed 's/^  output logic status_error,$/&\n  output logic status_spare,/' "$top" > "$bad/$design.sv"
if cmp -s "$top" "$bad/$design.sv"; then
  echo "bad_inputs: FAIL no status_error port in $top to add a port after"
  status=1
fi
expect_failure extra_rtl_port env VIEWS_DIR="$bad" VIEWS_RTL="$bad/$design.sv" openroad -no_init -no_splash -exit tests/views/check_openroad.tcl

if [ $status -ne 0 ]; then
  echo "bad_inputs: FAIL some damaged view passed"
  exit 1
fi
echo "bad_inputs: every damaged view failed its check"
