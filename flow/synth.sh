#!/bin/sh
# Synthesis of one level by ORFS, then its netlist and a first report
# usage: flow/synth.sh LEVEL   (BUILD_DIR defaults to build/flow/LEVEL)
# Synthesis is skipped when BUILD_DIR/synth.stamp holds the hashes of the
# same RTL, configuration and constraints and the netlist exists.
set -e
level=$1
build_dir=${BUILD_DIR:-build/flow/$level}
lane_dir=${LANE_BUILD_DIR:-build/flow/mimo_lane}
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

rtl_files="rtl/*.sv"
if [ "$level" = mimo_lane ]; then
  rtl_files="rtl/mimo_pkg.sv rtl/mimo_lane.sv rtl/mimo_lane_filter.sv rtl/mimo_lane_error.sv"
fi
inputs="$rtl_files flow/$level/config.mk constraints/$level.func.sdc flow/synth.sh flow/synth_report.tcl"
if [ "$level" = mimo_bank ]; then
  inputs="$inputs flow/mimo_bank/canonicalize.tcl $lane_dir/mimo_lane.lef"
fi
stamp=$( (sha256sum $inputs; echo "$dont_use") | sha256sum | awk '{print $1}')
if [ -f "$build_dir/synth.v" ] && [ -f "$build_dir/synth.stamp" ] && [ "$(cat "$build_dir/synth.stamp")" = "$stamp" ]; then
  echo "$level synth: up to date"
  exit 0
fi

rm -f "$build_dir/synth.stamp"
start=$(date +%s)
orfs="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$(pwd)/flow/$level/config.mk BUILD_DIR=$build_dir"
if [ -d "$lane_dir" ]; then
  orfs="$orfs LANE_BUILD_DIR=$(cd "$lane_dir" && pwd)"
fi
$orfs clean_synth > /dev/null
$orfs NUM_CORES="${NUM_CORES:-4}" DONT_USE_CELLS="$dont_use" synth

cp "$build_dir/orfs/results/asap7/$level/base/1_2_yosys.v" "$build_dir/synth.v"
LEVEL=$level BUILD_DIR=$build_dir LANE_BUILD_DIR=$lane_dir \
  openroad -no_init -exit -threads "${NUM_CORES:-4}" flow/synth_report.tcl
echo "$stamp" > "$build_dir/synth.stamp"
echo "$level synth: $(( $(date +%s) - start )) s"
