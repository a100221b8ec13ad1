#!/usr/bin/env bash
# The idle power check fails when the activities of the two runs are swapped, so that idle is the busy one,
# and with parasitics, when the top's SPEF names its nets otherwise than the netlist.
# usage: checks/tests/idle_power_fails.sh [WORK]   (ACTIVITY_DIR, BANK_NETLIST, LANE_NETLIST, BANK_SPEF and
# LANE_SPEF as for the check)
set -uo pipefail
work=${1:-build/checks/idle_power_fails}
activity_dir=${ACTIVITY_DIR:-build/checks/idle_power}
mkdir -p "$work"

for run in workload idle; do
  if [[ ! -f $activity_dir/$run.saif ]]; then
    echo "FAIL: no activity $activity_dir/$run.saif; run checks/idle_activity.sh first"
    exit 1
  fi
done
ln -sf "$(realpath "$activity_dir/idle.saif")" "$work/workload.saif"
ln -sf "$(realpath "$activity_dir/workload.saif")" "$work/idle.saif"

if ACTIVITY_DIR=$work sta -no_init -exit checks/idle_power.tcl > "$work/check.log" 2>&1; then
  echo "FAIL: the check passes with the runs swapped"
  exit 1
fi
if ! grep -q '^MISS idle power is' "$work/check.log"; then
  grep '^MISS' "$work/check.log" | head -5
  echo "FAIL: the check failed for another reason"
  exit 1
fi
grep '^MISS' "$work/check.log"
echo "PASS: the check finds the busy idle run"

# top parasitics under the database's names, with slashes where the netlist has double underscores
if [[ -n ${BANK_SPEF:-} ]]; then
  mkdir -p "$work/slashes"
  for run in workload idle; do
    ln -sf "$(realpath "$activity_dir/$run.saif")" "$work/slashes/$run.saif"
  done
  sed '/^\*NAME_MAP/,/^\*PORTS/ s#__#/#g' "$BANK_SPEF" > "$work/slashes/mimo_bank.spef"
  if ACTIVITY_DIR=$work/slashes BANK_SPEF=$work/slashes/mimo_bank.spef sta -no_init -exit checks/idle_power.tcl \
      > "$work/slashes/check.log" 2>&1; then
    echo "FAIL: the check passes a top SPEF whose names miss the netlist"
    exit 1
  fi
  if ! grep -q '^MISS the run .* drivers with loads without parasitics' "$work/slashes/check.log"; then
    grep '^MISS' "$work/slashes/check.log" | head -5
    echo "FAIL: the check failed for another reason with the top's SPEF under other names"
    exit 1
  fi
  grep '^MISS' "$work/slashes/check.log"
  echo "PASS: the check finds the top's drivers without parasitics"
fi
