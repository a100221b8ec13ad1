#!/usr/bin/env bash
# The power breakdown fails without the run's activity, and with a top SPEF cut off halfway through its nets.
# usage: checks/tests/power_breakdown_fails.sh [WORK]   (ACTIVITY_DIR, BANK_NETLIST, LANE_NETLIST, BANK_SPEF and
# LANE_SPEF as for the check)
set -uo pipefail
work=${1:-build/checks/power_breakdown_fails}
activity_dir=${ACTIVITY_DIR:-build/checks/idle_power}
export BANK_NETLIST=${BANK_NETLIST:-$activity_dir/mimo_bank.v}
export LANE_NETLIST=${LANE_NETLIST:-$activity_dir/mimo_lane.v}
mkdir -p "$work"

if [[ -z ${BANK_SPEF:-} || -z ${LANE_SPEF:-} ]]; then
  echo "FAIL: BANK_SPEF and LANE_SPEF must name both levels' parasitics"
  exit 1
fi
if [[ ! -f $activity_dir/workload.saif ]]; then
  echo "FAIL: no activity $activity_dir/workload.saif; run checks/idle_activity.sh first"
  exit 1
fi

# expect_miss CASE PATTERN [NAME=VALUE...]: the check, run on ACTIVITY_DIR=WORK/CASE with those variables, must
# fail with a MISS matching PATTERN
expect_miss() {
  local log=$work/$1/check.log
  if env "${@:3}" ACTIVITY_DIR="$work/$1" sta -no_init -exit checks/power_breakdown.tcl > "$log" 2>&1; then
    echo "FAIL: the check passes with $1"
    exit 1
  fi
  if [[ $(tail -1 "$log") != "POWER BREAKDOWN FAIL" ]] || ! grep -q "$2" "$log"; then
    grep '^MISS' "$log" | head -5
    tail -3 "$log"
    echo "FAIL: the check failed otherwise than expected with $1"
    exit 1
  fi
  grep '^MISS' "$log"
}

mkdir -p "$work/no_activity"
rm -f "$work/no_activity/workload.saif"
expect_miss no_activity '^MISS no input .*/workload\.saif$'
echo "PASS: the check finds the activity missing"

# The cut falls on a net boundary, so the copy still reads, and about half the top's nets are left without parasitics.
mkdir -p "$work/cut_spef"
ln -sf "$(realpath "$activity_dir/workload.saif")" "$work/cut_spef/workload.saif"
lines=$(wc -l < "$BANK_SPEF")
awk -v half=$((lines / 2)) 'NR > half && /^\*D_NET/ {exit} {print}' "$BANK_SPEF" > "$work/cut_spef/mimo_bank.spef"
expect_miss cut_spef '^MISS the run workload leaves .* drivers with loads without parasitics' \
  BANK_SPEF="$work/cut_spef/mimo_bank.spef"
echo "PASS: the check finds the top's nets without parasitics"
