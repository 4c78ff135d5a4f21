#!/bin/sh
# Unit testbenches

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rtl="$root/rtl/tbc_profile.v $root/rtl/tbc_profile_position.v $root/rtl/tbc_profile_multiplier.v
     $root/rtl/tbc_resampler.v $root/rtl/tbc_resampler_window.v $root/rtl/tbc_resampler_multiplier.v
     $root/rtl/tbc_coef_bank.v $root/rtl/tbc_dropout.v $root/rtl/tbc_clock_gate.v
     $root/tests/unit/resampler/sg13g2_slgcp_1.v $root/tests/unit/resampler/resampler_unit.v"
status=0

# Compile and run one testbench, which must print PASS
run_bench() {
  name=$1
  shift
  echo "== $name: compiling"
  if ! iverilog -g2005 -o "$work/$name.vvp" "$@" $rtl; then
    echo "== $name: FAIL (compile)"
    status=1
    return
  fi
  echo "== $name: running"
  vvp -n "$work/$name.vvp" $PLUSARGS > "$work/$name.log" 2>&1
  cat "$work/$name.log"
  if grep -q '^PASS$' "$work/$name.log"; then
    echo "== $name: PASS"
  else
    echo "== $name: FAIL"
    status=1
  fi
}

run_bench latency -s latency_tb "$root/tests/unit/latency/latency_tb.v"
run_bench position -s position_tb "$root/tests/unit/position/position_tb.v"

# Time lines alone on the bus at 6, 8 and 10 taps
echo "== line timing: running"
if SCENARIOS=alone sh "$root/tests/unit/resampler/run.sh" 6 8 10; then
  echo "== line timing: PASS"
else
  echo "== line timing: FAIL"
  status=1
fi

# Compare the measurement unit with its reference, head switches included
echo "== measurement: running"
if python3 "$root/tests/unit/measure/check_measure.py" --build "$work/measure"; then
  echo "== measurement: PASS"
else
  echo "== measurement: FAIL"
  status=1
fi

exit $status
