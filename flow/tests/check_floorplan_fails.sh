#!/bin/sh
# The floorplan check passes the placed database and fails a copy with one
# fault in it (flow/tests/spoil.tcl).
# usage: flow/tests/check_floorplan_fails.sh LEVEL   (BUILD_DIR as for the stages)
level=${1:?level}
build_dir=${BUILD_DIR:-build/flow/$level}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
export LEVEL=$level BUILD_DIR=$build_dir

if ! openroad -no_init -exit flow/check_floorplan.tcl > "$scratch/good.log" 2>&1; then
  grep "MISS\|FAIL\|Error" "$scratch/good.log" | head -20
  echo "FAIL: the check rejects the placed database"
  exit 1
fi

SPOILED_DB=$scratch/spoiled.odb openroad -no_init -exit flow/tests/spoil.tcl > "$scratch/spoil.log" 2>&1
if [ ! -f "$scratch/spoiled.odb" ]; then
  tail -5 "$scratch/spoil.log"
  echo "FAIL: no spoiled database"
  exit 1
fi
if CHECK_DB=$scratch/spoiled.odb openroad -no_init -exit flow/check_floorplan.tcl > "$scratch/bad.log" 2>&1; then
  echo "FAIL: the check passes a database with a fault"
  exit 1
fi
case $level in
  mimo_bank) expected="not R0 and MY" ;;
  *) expected="pin eq_clk is on M5" ;;
esac
if ! grep -q "$expected" "$scratch/bad.log"; then
  grep "MISS\|Error" "$scratch/bad.log" | head -5
  echo "FAIL: the check failed for another reason"
  exit 1
fi
grep "MISS" "$scratch/bad.log"
echo "PASS: the check finds the fault"
