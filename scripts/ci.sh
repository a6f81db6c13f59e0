#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with the count of each.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL in $((SECONDS - start)) s, last lines of $log:"
    tail -n 20 "$log" | sed 's/^/   | /'
  fi
}

# MODEL AND CASES
step model make cases-check

# FUNCTION
step tile-function signoff run signoff/grid_tile.toml --only lock,design --out build/ci/tile-function
step top-function signoff run signoff/grid_filter.toml --only lock,design,bench,mutants --out build/ci/top-function

# LAYOUT
step flow make ci-flow
step tile-early signoff run signoff/grid_tile.toml --early build/grid_tile/place.def --out build/ci/tile-early
step top-early signoff run signoff/grid_filter.toml --early build/grid_filter/place.def --out build/ci/top-early
step own-checks make ci-checks

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
