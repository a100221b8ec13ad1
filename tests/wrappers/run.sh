#!/usr/bin/env bash
# Icarus test of both SRAM wrappers, run from the repository root
set -euo pipefail

model_dir=sim
if [[ $# -gt 0 ]]; then
  if [[ $1 != --model-dir || $# -ne 2 ]]; then
    echo "usage: tests/wrappers/run.sh [--model-dir DIR]" >&2
    exit 2
  fi
  model_dir=$2
fi

work=build/tests/wrappers
mkdir -p "$work"

status=0
for wrapper in stage tap; do
  tap=0
  macro=fakeregfile_64x64
  if [[ $wrapper == tap ]]; then
    tap=1
    macro=fakeregfile_32x46
  fi
  iverilog -g2012 -s ram_wrapper_test -P ram_wrapper_test.TAP=$tap -o "$work/$wrapper.vvp" \
    tests/wrappers/ram_wrapper_test.sv rtl/mimo_${wrapper}_ram.sv "$model_dir/$macro.v"
  echo "mimo_${wrapper}_ram:"
  if ! vvp -n "$work/$wrapper.vvp" | tee "$work/$wrapper.log"; then
    status=1
  fi
  # a run that ends without its summary line counts as failed
  grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$work/$wrapper.log" || status=1
done
exit $status
