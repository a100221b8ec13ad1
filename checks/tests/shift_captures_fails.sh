#!/usr/bin/env bash
# The flat timing check fails when mode shift drops the D checks of every register, as a false path to
# every D pin did, and names the lockup latches.
# usage: checks/tests/shift_captures_fails.sh [WORK]   (BANK_NETLIST and LANE_NETLIST as for the check)
set -uo pipefail
work=${1:-build/checks/shift_captures_fails}
export BANK_NETLIST=${BANK_NETLIST:-build/checks/flat_timing/mimo_bank.v}
export LANE_NETLIST=${LANE_NETLIST:-build/checks/flat_timing/mimo_lane.v}
mkdir -p "$work/constraints"

cp constraints/mimo_bank.shift.sdc "$work/constraints/"
echo 'set_false_path -to [get_pins -hierarchical */D]' >> "$work/constraints/mimo_bank.shift.sdc"

if FLAT_MODE=shift FLAT_CORNER=fast SDC_DIR=$work/constraints REPORT_DIR=$work \
    sta -no_init -exit checks/flat_timing.tcl > "$work/check.log" 2>&1 \
    && ! grep -q '^MISS' "$work/check.log"; then
  echo "FAIL: the check passes with a false path to every D pin"
  exit 1
fi
if ! grep -q '^MISS .*(DLLx1_ASAP7_75t_[A-Z]*) has no hold check in mode shift' "$work/check.log"; then
  grep -E '^MISS|Error' "$work/check.log" | head -5
  echo "FAIL: the check failed for another reason"
  exit 1
fi
grep -c '^MISS .* has no hold check in mode shift' "$work/check.log" | sed 's/$/ D pins without a hold check/'
echo "PASS: the check finds the lockup latches untimed"
