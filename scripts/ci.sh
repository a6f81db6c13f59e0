#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with the count of each.
set -uo pipefail
cd "$(dirname "$0")/.."

step_logs=build/ci
source scripts/steps.sh

# DISK
# A CI run fills about 4.1 GB of its build folder (run 91). Below 10 GB free it stops at once with
# the free space, rather than failing steps later on a full disk. CI_NEED_GB sets another floor.
need_gb=${CI_NEED_GB:-10}
free_gb=$(df -P -k build/ | awk 'NR == 2 { print int($4 / 1048576) }')
if [ -z "$free_gb" ] || [ "$free_gb" -lt "$need_gb" ]; then
  echo "CI needs ${need_gb} GB free in build/, and df reads ${free_gb:-nothing}"
  exit 1
fi

# STEPS IN LANES
# lane_step NAME COMMAND runs one step inside a lane that runs in the background, and keeps its
# exit status and seconds for lane_report. A step whose result is missing, because its lane
# ended early, is reported as failed.
lane_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$step_logs/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$step_logs/$name.result"
}
lane_report() {
  local name status seconds
  for name in "$@"; do
    if ! read -r status seconds 2>/dev/null < "$step_logs/$name.result"; then
      echo "no result" >> "$step_logs/$name.log"
      status=1
      seconds=0
    fi
    report "$name" "$status" "$seconds"
  done
}
rm -f "$step_logs"/*.result

# FUNCTION, BESIDE THE FLOW
# The sign-off command's function checks of both levels run side by side from the start, on
# seven cores, while the flow takes eight.
lane_step top-function signoff run signoff/grid_filter.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/ci/top-function &
top_function_job=$!
lane_step tile-function signoff run signoff/grid_tile.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out build/ci/tile-function &
tile_function_job=$!

# MODEL AND CASES
step model make cases-check
step tile-model make tile-cases-check

# LAYOUT
step flow make ci-flow

# CHECKS OF THE BUILT LAYOUTS, IN TWO LANES
# Each lane reads the flow's stages without rebuilding them, and the netlists that a lane writes
# for its checks are its own: the partition lane writes both levels' placed netlists for scan shift
# and the partition's ECO netlist, the top lane the top's ECO netlist.
(
  lane_step tile-early signoff run signoff/grid_tile.toml -j 4 --early build/grid_tile/place.def \
    --out build/ci/tile-early
  lane_step tile-floorplan make check-grid_tile
  lane_step tile-spares make spare-map-grid_tile
  lane_step scan-shift make scan-shift-grid_tile scan-shift-grid_filter
  lane_step tile-equivalence make equivalence-grid_tile CHECK_STAGE=eco
  lane_step clock-report make clock-report-grid_tile clock-report-grid_filter
) &
tile_lane=$!
(
  lane_step top-early signoff run signoff/grid_filter.toml -j 4 --early build/grid_filter/place.def \
    --out build/ci/top-early
  lane_step top-floorplan make check-grid_filter
  lane_step top-spares make spare-map-grid_filter
  lane_step reset-x make reset-x
  lane_step top-equivalence make equivalence-grid_filter CHECK_STAGE=eco
  lane_step flat-timing make flat-timing
) &
top_lane=$!
wait $tile_lane $top_lane
lane_report tile-early top-early tile-floorplan top-floorplan tile-spares top-spares scan-shift reset-x \
  tile-equivalence top-equivalence flat-timing clock-report

wait $top_function_job $tile_function_job
lane_report top-function tile-function

summary
