#!/usr/bin/env bash
# The IR split check fails without the top's reports, and when the top's drop takes the sum over 3%.
# usage: checks/tests/ir_split_fails.sh [WORK]   (LANE_SIGNOFF names the lane's sign-off run)
set -uo pipefail
work=${1:-build/checks/ir_split_fails}
lane=${LANE_SIGNOFF:-build/signoff/mimo_lane}
mkdir -p "$work/no_top/ir" "$work/high_top/ir"
status=0

for rail in VDD VSS; do
  if [[ ! -f $lane/ir/$rail.log ]]; then
    echo "FAIL: no lane report $lane/ir/$rail.log"
    exit 1
  fi
done

# no top reports at all
checks/ir_split.py "$lane" "$work/no_top" > "$work/no_top.log" 2>&1
if [[ $? -eq 0 ]]; then
  echo "FAIL: the check passes without the top's reports"
  status=1
elif ! grep -q "^MISS no report $work/no_top/ir/VDD.log" "$work/no_top.log"; then
  grep '^MISS' "$work/no_top.log" | head -5
  echo "FAIL: the check failed for another reason without the top's reports"
  status=1
else
  grep '^MISS' "$work/no_top.log"
fi

# top reports at 17.64 mV on both rails, 2.8% of 0.63 V, which takes the sum over 3%
for rail in VDD VSS; do
  sed -E -e 's/^(Worstcase IR drop *: *)\S+ V/\11.764e-02 V/' -e 's/^(Percentage drop *: *)\S+ %/\12.80 %/' \
    "$lane/ir/$rail.log" > "$work/high_top/ir/$rail.log"
done
checks/ir_split.py "$lane" "$work/high_top" > "$work/high_top.log" 2>&1
if [[ $? -eq 0 ]]; then
  echo "FAIL: the check passes a top drop of 2.8%"
  status=1
elif ! grep -q '^MISS VDD drop of lane and top is' "$work/high_top.log" \
    || ! grep -q '^MISS VSS drop of lane and top is' "$work/high_top.log"; then
  grep '^MISS' "$work/high_top.log" | head -5
  echo "FAIL: the check does not find the sum over 3%"
  status=1
else
  grep '^MISS' "$work/high_top.log"
fi

if [[ $status -eq 0 ]]; then
  echo "PASS: the check finds the missing top and the sum over 3%"
fi
exit $status
