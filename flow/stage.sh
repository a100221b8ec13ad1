#!/bin/sh
# Run one stage of the flow when the content of its inputs has changed
# usage: flow/stage.sh LEVEL STAGE
#   STAGE: floorplan pdn scan gplace dplace cts groute droute eco final abstract
# The stage is skipped when BUILD_DIR/STAGE.stamp holds the hashes of the
# same inputs and the stage's database exists.
set -e
level=$1
stage=$2
build_dir=${BUILD_DIR:-build/flow/$level}
lane_dir=${LANE_BUILD_DIR:-build/flow/mimo_lane}
mkdir -p "$build_dir/logs"

# Each level's final views come from its ECO on the routed database
final_source() {
  echo eco
}

shared="flow/common.tcl flow/geometry.tcl flow/report.tcl constraints/$level.func.sdc"
# The top's clock slew procedures, which its tree and global route stages read
clock_slew=""
if [ "$level" = mimo_bank ]; then
  clock_slew=flow/mimo_bank/clock_slew.tcl
fi
case $stage in
  floorplan) inputs="$build_dir/synth.v flow/$level/floorplan.tcl"; output=floorplan.odb ;;
  pdn) inputs="$build_dir/floorplan.odb flow/$level/pdn.tcl"; output=pdn.odb ;;
  scan) inputs="$build_dir/pdn.odb flow/scan.tcl"; output=scan.odb ;;
  gplace) inputs="$build_dir/scan.odb flow/global_place.tcl flow/scan_chains.tcl flow/$level/chains.tcl"; output=gplace.odb ;;
  dplace) inputs="$build_dir/gplace.odb flow/detail_place.tcl"; output=dplace.odb ;;
  cts) inputs="$build_dir/dplace.odb flow/$level/cts.tcl flow/repair.tcl $clock_slew"; output=cts.odb ;;
  groute) inputs="$build_dir/cts.odb flow/global_route.tcl flow/repair.tcl $clock_slew"; output=groute.odb ;;
  droute) inputs="$build_dir/groute.odb flow/detail_route.tcl"; output=droute.odb ;;
  eco) inputs="$build_dir/droute.odb flow/eco.tcl flow/extract.tcl flow/repair.tcl flow/recover_leakage.tcl"; output=eco.odb ;;
  final) inputs="$build_dir/$(final_source $level).odb flow/final.tcl"; output=final.gds ;;
  abstract) inputs="$build_dir/final.odb $build_dir/final.spef flow/abstract.tcl"; output=mimo_lane.lef ;;
  *) echo "unknown stage $stage" >&2; exit 2 ;;
esac
script=flow/$stage.tcl
case $stage in
  floorplan|pdn|cts) script=flow/$level/$stage.tcl ;;
  gplace) script=flow/global_place.tcl ;;
  dplace) script=flow/detail_place.tcl ;;
  groute) script=flow/global_route.tcl ;;
  droute) script=flow/detail_route.tcl ;;
esac
if [ "$level" = mimo_bank ]; then
  inputs="$inputs $lane_dir/mimo_lane.lef $lane_dir/mimo_lane_slow.lib"
  if [ "$stage" = final ]; then
    inputs="$inputs $lane_dir/final.gds"
  fi
fi

# A stage repeats exactly only at the same thread count, so the counts are
# fixed: 8 a stage, and 12 for the top's detailed routing, the longest
threads=${NUM_CORES:-8}
if [ "$level" = mimo_bank ] && [ "$stage" = droute ]; then
  threads=${ROUTE_CORES:-12}
fi

stamp=$(sha256sum $shared $inputs | awk '{print $1}' | sha256sum | awk '{print $1}')
if [ -f "$build_dir/$output" ] && [ -f "$build_dir/$stage.stamp" ] && [ "$(cat "$build_dir/$stage.stamp")" = "$stamp" ]; then
  echo "$level $stage: up to date"
  exit 0
fi

rm -f "$build_dir/$stage.stamp"
start=$(date +%s)
corners=slow
if [ "$stage" = abstract ]; then
  corners="slow typical fast"
fi
for corner in $corners; do
  log=$build_dir/logs/$stage.log
  if [ "$stage" = abstract ]; then
    log=$build_dir/logs/$stage.$corner.log
  fi
  LEVEL=$level BUILD_DIR=$build_dir LANE_BUILD_DIR=$lane_dir VIEW_CORNER=$corner \
    openroad -no_init -exit -threads "$threads" "$script" > "$log" 2>&1 || {
    tail -20 "$log" >&2
    exit 1
  }
done
echo "$stamp" > "$build_dir/$stage.stamp"
echo "$level $stage: $(( $(date +%s) - start )) s"
