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

# FUNCTION, BESIDE THE FLOW
# The sign-off command's function checks take four cores while the flow takes eight.
function_checks() {
  signoff run signoff/grid_filter.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/top-function \
    > build/ci/top-function.log 2>&1
  echo $? > build/ci/top-function.status
  signoff run signoff/grid_tile.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/tile-function \
    > build/ci/tile-function.log 2>&1
  echo $? > build/ci/tile-function.status
}
function_start=$SECONDS
function_checks &
function_job=$!

# MODEL AND CASES
step model make cases-check
step tile-model make tile-cases-check

# LAYOUT
step flow make ci-flow
step tile-early signoff run signoff/grid_tile.toml --early build/grid_tile/place.def --out build/ci/tile-early
step top-early signoff run signoff/grid_filter.toml --early build/grid_filter/place.def --out build/ci/top-early
step tile-floorplan make check-grid_tile
step top-floorplan make check-grid_filter
step tile-spares make spare-map-grid_tile
step top-spares make spare-map-grid_filter

# OWN CHECKS
step scan-shift make scan-shift-grid_tile scan-shift-grid_filter
step reset-x make reset-x
step tile-equivalence make equivalence-grid_tile CHECK_STAGE=eco
step top-equivalence make equivalence-grid_filter CHECK_STAGE=eco
step flat-timing make flat-timing
step clock-report make clock-report-grid_tile clock-report-grid_filter

wait $function_job
for name in top-function tile-function; do
  report "$name" "$(cat build/ci/$name.status 2>/dev/null || echo 1)" $((SECONDS - function_start))
done

summary
