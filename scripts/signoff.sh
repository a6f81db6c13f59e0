#!/usr/bin/env bash
# Builds A0 and B0 of both levels to GDS, runs the sign-off command on each, one run at a time,
# and then the own checks. Only a run that ends SIGNOFF PASS counts as passed.
set -uo pipefail
cd "$(dirname "$0")/.."

step_logs=build/signoff_logs
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-8}

# LOCK
# A release run compares the locked files first. Where the sign-off command finds nothing to
# compare it with, the run stops here, since its sign-off runs would read N/A for the lock.
lock_line=$(signoff lock 2>&1 | tail -n 1)
echo "lock: $lock_line"
if [[ "$lock_line" != "LOCK PASS"* ]]; then
  echo "not a release run: the lock was not compared and passed"
  exit 1
fi

# LAYOUT
# The recorded checksums of the released layouts are those of a build at eight layout threads.
threads=8
step a0-layout make THREADS=$threads grid_tile grid_filter
step b0-layout make THREADS=$threads grid_tile-b0 grid_filter-b0
step layout-hashes make check-layout-hashes

# SIGN-OFF
# A top run needs most of the machine's memory, so the runs go one after the other. The top's
# levels check reads the partition's report, so the partition runs first.
# A run that exits 0 counts as passed in step. SIGNOFF OPEN moves it to pending, and any other
# verdict, or none, to failed, since PARTIAL also exits 0.
count_verdict() {
  local name=$1 verdict=$2
  case "$verdict" in
    "SIGNOFF PASS") ;;
    "SIGNOFF OPEN")
      passed=$((passed - 1))
      pending=$((pending + 1))
      echo "pending  $name, SIGNOFF OPEN with every miss listed in signoff/pending"
      ;;
    *)
      if [[ " ${failures[*]} " != *" $name "* ]]; then
        passed=$((passed - 1))
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL     $name, verdict: ${verdict:-none}"
      fi
      ;;
  esac
}

open_runs=()
for config in grid_tile grid_filter grid_tile_b0 grid_filter_b0; do
  step "signoff-$config" signoff run "signoff/$config.toml" --record -j "$jobs"
  verdict_line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$step_logs/signoff-$config.log" | tail -n 1)
  verdict=$(echo "$verdict_line" | cut -d ' ' -f 1-2)
  echo "         $config: ${verdict_line:-no verdict}"
  count_verdict "signoff-$config" "$verdict"
  [ "$verdict" = "SIGNOFF PASS" ] || open_runs+=("$config")
done

# OWN CHECKS
step floorplan make check-grid_tile check-grid_filter
step spares make spare-map-grid_tile spare-map-grid_filter
step route make ci-flow THREADS=$threads
step scan-shift make scan-shift-grid_tile scan-shift-grid_filter CHECK_STAGE=final
step reset-x make reset-x
step equivalence make equivalence-grid_tile equivalence-grid_filter CHECK_STAGE=final
step flat-timing make flat-timing
step clock-report make clock-report-grid_tile clock-report-grid_filter
step ir-pins make ir-pins
step b0-equivalence make equivalence-b0
step b0-base-layers make base-xor
step b0-spares make spare-map-b0
step b0-floorplan make check-b0

if [ "${#open_runs[@]}" -ne 0 ]; then
  echo
  echo "not signed off: ${open_runs[*]}"
fi
summary
